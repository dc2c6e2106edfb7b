ECO_SRC := build/eco/src
ECO_CONFIG := signoff/tile_binner_eco.toml
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

$(eval $(call flow_stamp,eco_src,$(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv) $(ECO_PATCHES)))

.PHONY: eco-src

# release 1.2's RTL and bench with the change order's patches, in a copy under build/
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(FLOW_STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, which is also the sign-off's netlist of the change order
ECO_SYNTH_WORK := build/eco/synth
ECO_SYNTH_V := $(ECO_SYNTH_WORK)/results/asap7/tile_binner/base/1_2_yosys.v
ECO_LAYOUT_WORK := build/eco/layout
ECO_RESULTS := $(ECO_LAYOUT_WORK)/results/asap7/tile_binner/base
ECO_REPORTS := $(ECO_LAYOUT_WORK)/reports/asap7/tile_binner/base
ECO_SDC := $(CURDIR)/eco/constraints/func.sdc
ECO_RTL = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("eco/design.json"))["files"]))')
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  QUEUE_DEPTH=$(QUEUE_DEPTH) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_LIBERTY = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*) $(FLOW_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

$(eval $(call flow_stamp,eco_synth,flow/config.mk eco/design.json))
$(eval $(call flow_stamp,eco_patch,eco/flow/netlist.py eco/flow/patch_netlist.py eco/flow/frozen_except.py))
$(eval $(call flow_stamp,eco_insert,eco/flow/insert.tcl eco/constraints/func.sdc))
$(eval $(call flow_stamp,eco_route,eco/flow/route.tcl))
$(eval $(call flow_stamp,eco_repair,eco/flow/extract.tcl eco/flow/repair.tcl eco/flow/route.tcl))

.PHONY: eco-synth eco-start eco-patch eco-insert eco-route eco-repair eco-layout

eco-synth: $(ECO_SYNTH_V)

$(ECO_SYNTH_V): $(FLOW_PLATFORM)/config.mk $(ECO_SRC)/patched $(FLOW_STAMPS)/eco_synth.sum
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_SYNTH_WORK)) VERILOG_FILES='$(ECO_RTL)' do-yosys-canonicalize do-yosys

# release 1.2's final layout is the start, copied so that its build folder stays as it is
eco-start: $(ECO_RESULTS)/eco_start.odb

$(ECO_RESULTS)/eco_start.odb: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(FLOW_RESULTS)/6_final.v $(ECO_RESULTS)/eco_start.v
	cp $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/eco_start.def
	cp $(FLOW_RESULTS)/6_final.odb $@

# the netlist patch: the changed registers' cones from the new synthesis
eco-patch: $(ECO_RESULTS)/patch.tcl

$(ECO_RESULTS)/patch.tcl: $(ECO_RESULTS)/eco_start.odb $(ECO_SYNTH_V) $(FLOW_STAMPS)/eco_patch.sum
	python3 eco/flow/patch_netlist.py --old $(ECO_RESULTS)/eco_start.v --new $(ECO_SYNTH_V) \
	  --def $(ECO_RESULTS)/eco_start.def --liberty $(ECO_LIBERTY) \
	  --tcl $@.new --report $(ECO_RESULTS)/patch.txt
	python3 eco/flow/frozen_except.py $(ECO_RESULTS)/patch.txt $(ECO_CONFIG) --check
	mv $@.new $@

# new cells placed among locked start cells, with guides for every changed net
eco-insert: $(ECO_RESULTS)/7_1_insert.odb

$(ECO_RESULTS)/7_1_insert.odb: $(ECO_RESULTS)/patch.tcl $(FLOW_STAMPS)/eco_insert.sum
	rm -f $@
	ECO_PATCH=$(CURDIR)/$(ECO_RESULTS)/patch.tcl ECO_OUT=$@ ECO_SDC=$(ECO_SDC) ECO_START_CELLS=$(ECO_RESULTS)/start_cells.txt \
	  $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/insert.tcl RUN_LOG_NAME_STEM=7_1_insert

# detailed route of the changed nets; each attempt starts from the inserted database and adds the
# pins that stopped the previous one
eco-route: $(ECO_RESULTS)/7_2_route.odb

$(ECO_RESULTS)/7_2_route.odb: $(ECO_RESULTS)/7_1_insert.odb $(FLOW_STAMPS)/eco_route.sum
	rm -f $@ $(ECO_RESULTS)/7_2_unwire.txt
	touch $(ECO_RESULTS)/7_2_unwire.txt
	for attempt in 1 2 3 4; do \
	  before=$$(wc -l < $(ECO_RESULTS)/7_2_unwire.txt); \
	  ECO_IN=$(ECO_RESULTS)/7_1_insert.odb ECO_OUT=$@ ECO_UNWIRE=$(ECO_RESULTS)/7_2_unwire.txt \
	    $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/route.tcl RUN_LOG_NAME_STEM=7_2_route_$$attempt && break; \
	  test $$(wc -l < $(ECO_RESULTS)/7_2_unwire.txt) -gt $$before || exit 1; \
	done
	test -f $@

# extraction, then repair of the routed change with start cells held, routed again if it changed
eco-repair: $(ECO_RESULTS)/7_3_repair.odb

$(ECO_RESULTS)/7_3_repair.odb: $(ECO_RESULTS)/7_2_route.odb $(FLOW_STAMPS)/eco_repair.sum
	rm -f $@ $(ECO_RESULTS)/7_3_repaired.odb $(ECO_RESULTS)/7_3_unwire.txt
	ECO_DB=$(ECO_RESULTS)/7_2_route.odb ECO_SPEF=$(ECO_RESULTS)/7_2_route.spef ECO_LABEL=routed ECO_SDC=$(ECO_SDC) \
	  $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/extract.tcl RUN_LOG_NAME_STEM=7_3_extract_routed
	ECO_DB=$(ECO_RESULTS)/7_2_route.odb ECO_SPEF=$(ECO_RESULTS)/7_2_route.spef ECO_SDC=$(ECO_SDC) \
	  ECO_OUT=$(ECO_RESULTS)/7_3_repaired.odb ECO_CHANGED=$(ECO_RESULTS)/7_3_changed.txt \
	  ECO_START_CELLS=$(ECO_RESULTS)/start_cells.txt \
	  $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/repair.tcl RUN_LOG_NAME_STEM=7_3_repair
	touch $(ECO_RESULTS)/7_3_unwire.txt
	if [ "$$(cat $(ECO_RESULTS)/7_3_changed.txt)" = 0 ]; then cp $(ECO_RESULTS)/7_3_repaired.odb $@; fi
	for attempt in 1 2 3 4; do \
	  test -f $@ && break; \
	  before=$$(wc -l < $(ECO_RESULTS)/7_3_unwire.txt); \
	  ECO_IN=$(ECO_RESULTS)/7_3_repaired.odb ECO_OUT=$@ ECO_UNWIRE=$(ECO_RESULTS)/7_3_unwire.txt \
	    $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/route.tcl RUN_LOG_NAME_STEM=7_3_route_$$attempt && break; \
	  test $$(wc -l < $(ECO_RESULTS)/7_3_unwire.txt) -gt $$before || exit 1; \
	done
	test -f $@
	ECO_DB=$@ ECO_SPEF=$(ECO_RESULTS)/7_3_repair.spef ECO_LABEL=end ECO_SDC=$(ECO_SDC) \
	  $(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) run RUN_SCRIPT=$(CURDIR)/eco/flow/extract.tcl RUN_LOG_NAME_STEM=7_3_extract_end

# final database, netlist and GDS of the change order
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/7_3_repair.odb
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) WORK_HOME=$(abspath $(ECO_LAYOUT_WORK)) do-gds

# hand-off views of the change order's layout
.PHONY: eco-views
eco-views: $(ECO_RESULTS)/6_final.gds
	sh eco/views.sh
