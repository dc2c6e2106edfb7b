SHELL := /bin/bash
CONFIG := signoff/tile_binner.toml

.PHONY: all bench-src bench mutants coverage latency directed stall-counter rate fourstate scan idle-power clock-skew cell-report grid-share gds-layers budget unit-cells views views-read signoff signoff-release ci ci-function-stall ci-function ci-flow ci-directed ci-stall-counter ci-place-check ci-early

all: bench

include model/model.mk
include flow/flow.mk

# the bench with the STALL_CYCLES model, in a copy under build/, because tb/ is held as delivered
BENCH_SRC := build/bench
$(eval $(call flow_stamp,bench_src,$(wildcard tb/*.sv) tests/bench/stall_cycles.patch))

bench-src: $(BENCH_SRC)/patched

$(BENCH_SRC)/patched: $(FLOW_STAMPS)/bench_src.sum
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -s -p1 -d $(BENCH_SRC) < tests/bench/stall_cycles.patch
	touch $@

# function checks from the sources
bench: bench-src
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: bench-src
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage: bench-src
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# entry latency
latency: bench-src
	sh tests/latency/run.sh

# directed stages of the spill store and the drain protocol
directed: bench-src
	sh tests/directed/run.sh

# directed stages of STALL_CYCLES
stall-counter: bench-src
	sh tests/stall_counter/run.sh

# four-state reset check
fourstate:
	sh tests/fourstate/run.sh

# project checks on the final layout
scan: $(FLOW_RESULTS)/6_final.odb
	sh tests/scan/run.sh $<

idle-power: $(FLOW_RESULTS)/6_final.odb
	sh scripts/idle_power/run.sh $<

clock-skew: $(FLOW_RESULTS)/6_final.odb
	sh scripts/clock_skew.sh $< $(FLOW_WORK)/clock_skew

cell-report: $(FLOW_RESULTS)/6_final.odb
	CELL_ODB=$< openroad -no_init -no_splash -exit -threads 2 scripts/cell_report.tcl

grid-share: $(FLOW_RESULTS)/6_final.odb
	GRID_ODB=$< openroad -no_init -no_splash -exit -threads 2 scripts/grid_share_final.tcl

# cells by unit and by class, and power by class, for the specification's budget
# the idle power run must come first, since its workload activity is reused
budget: $(FLOW_RESULTS)/6_final.odb
	sh scripts/budget/run.sh build . build/budget

# synthesized cells by unit alone, from a synthesis that keeps the hierarchy
unit-cells:
	sh scripts/budget/synth_hier.sh . build/hier
	python3 scripts/budget/unit_budget.py build/hier/results/asap7/tile_binner/base/1_2_yosys.v build/platform/asap7_m7/lib/NLDM

gds-layers: $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/gds_layers.py $<

# hand-off views of the final layout
views: $(FLOW_RESULTS)/6_final.gds
	sh flow/views.sh

views-read:
	sh flow/views_read.sh build/views build/platform/asap7_m7

# full build to GDS and sign-off
# misses listed in signoff/pending leave the target open rather than failed
signoff: signoff-release

signoff-release: bench-src $(FLOW_RESULTS)/6_final.gds
	mkdir -p build/signoff
	sh scripts/signoff.sh > build/signoff/release.out 2>&1; status=$$?; cat build/signoff/release.out; exit $$status

# landing checks, the function checks beside the flow through global placement
# place CI's database in its own build folder with timing- and routability-driven placement off,
# which cuts global placement from 13 minutes (run P8) to four and a half with scan stitching, and leaves the floorplan, scan
# and constraint checks unchanged (that database never feeds the layout stages)
CI_FLOW = FLOW_WORK=build/ci-flow FLOW_EXTRA='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0'

# each branch prints its own time, so that the longest one is known from the log
CI_TIMED = start=$$(date +%s); trap 'echo "ci branch $@: $$(($$(date +%s) - start)) s"' EXIT;

# the STALL_CYCLES stages follow the function branch, and the rate checks the directed bench, so
# that three branches share the cores beside the flow branch, which is the longest
ci: bench-src
	$(MAKE) -j3 ci-function-stall ci-flow ci-directed

ci-function-stall:
	$(MAKE) ci-function && $(MAKE) ci-stall-counter

ci-function:
	@$(CI_TIMED) signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# the placement check and the early sign-off side by side on the placed database
ci-flow:
	@$(CI_TIMED) $(MAKE) global-place $(CI_FLOW) && $(MAKE) -j2 ci-place-check ci-early

ci-directed:
	@$(CI_TIMED) sh tests/directed/run.sh && $(MAKE) rate

ci-stall-counter:
	@$(CI_TIMED) sh tests/stall_counter/run.sh

ci-place-check:
	$(MAKE) global-place-check $(CI_FLOW)

ci-early:
	signoff run $(CONFIG) --early build/ci-flow/results/asap7/tile_binner/base/3_3_place_gp.odb --out build/signoff/early

# rate at eight entries a primitive, own frames and the bench's seeds
# the seeds run even when a frame fails, so that both results are seen
rate:
	status=0; sh tests/rate/run.sh || status=1; sh tests/rate/seeds.sh || status=1; exit $$status
