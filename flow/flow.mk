FLOW_WORK ?= build/flow
# settings added to every stage's make command line, for CI's own placement only
FLOW_EXTRA ?=
FLOW_PLATFORM := build/platform/asap7_m7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tile_binner/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tile_binner/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/tile_binner/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
QUEUE_DEPTH ?= 4

# pass DONT_USE_CELLS on the command line, because the platform's config.mk overwrites it
# DFFHQx4 has no scan twin, and SDF and ICG cells enter only through the scan script and the RTL
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# flow steps one at a time, also beside the function checks in CI
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  QUEUE_DEPTH=$(QUEUE_DEPTH) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_EXTRA)

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# redo a stage when the checksums of its inputs change, not their dates, through a stamp that is
# rewritten only when they differ
define flow_stamp
$(FLOW_STAMPS)/$(1).sum: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,platform,flow/make_platform.tcl))
$(eval $(call flow_stamp,synth,$(FLOW_RTL) constraints/func.sdc flow/config.mk design.json))
$(eval $(call flow_stamp,floorplan,flow/outline.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/tapcell.tcl flow/pdn.tcl flow/grid_share.tcl))
$(eval $(call flow_stamp,place,flow/scan_stitch.tcl flow/repair_test_nets.tcl flow/connect_supplies.tcl))
$(eval $(call flow_stamp,cts,flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/clock_balance.tcl flow/clock_leaves.tcl flow/scan_reorder.tcl flow/repair_timing.tcl))
$(eval $(call flow_stamp,grt,flow/repair_timing.tcl))
$(eval $(call flow_stamp,eco,flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_skew.tcl flow/clock_leaves.tcl))

.PHONY: FORCE platform synth floorplan place place-check global-place global-place-check early
.PHONY: cts grt route final gds eco layout

platform: $(FLOW_PLATFORM)/config.mk

# touch the copy's config.mk as the stamp, because the copy keeps the kit's file dates
$(FLOW_PLATFORM)/config.mk: $(FLOW_STAMPS)/platform.sum
	tclsh flow/make_platform.tcl $(FLOW_PLATFORM)
	touch $@

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_PLATFORM)/config.mk $(FLOW_STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) do-place

# floorplan, scan and constraint check of a placed database
FLOW_CHECK = CHECK_CONFIG=flow/config.mk CHECK_SDC=constraints/func.sdc \
  openroad -no_init -no_splash -exit -threads 6

place-check: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_STAGE=placed $(FLOW_CHECK) -log $(FLOW_REPORTS)/3_place_check.log scripts/check_floorplan.tcl

# the flow through global placement, for CI
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_STAGE=global $(FLOW_CHECK) -log $(FLOW_REPORTS)/3_3_place_check.log scripts/check_floorplan.tcl

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/tile_binner.toml --early $< --out $(FLOW_WORK)/early

# clock tree and its timing repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sum
	$(ORFS) do-cts

# global route with timing repair and antenna repair
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# detailed route and filler cells in every row
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing repair on the routed database
eco: $(FLOW_RESULTS)/5_eco.odb

$(FLOW_RESULTS)/5_eco.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sum
	rm -f $@ $(FLOW_RESULTS)/5_4_eco_repaired.odb $(FLOW_RESULTS)/5_eco_start.spef
	ECO_DB=$(FLOW_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_eco_start.spef ECO_LABEL=start \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_start
	ECO_SPEF=$(FLOW_RESULTS)/5_eco_start.spef ECO_REPAIRED=$(FLOW_RESULTS)/5_4_eco_repaired.odb \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	# each attempt starts from the repaired database and adds the pins that stopped the previous one
	rm -f $(FLOW_RESULTS)/5_eco_unwire.txt
	touch $(FLOW_RESULTS)/5_eco_unwire.txt
	for attempt in 1 2 3 4 5 6; do \
	  before=$$(wc -l < $(FLOW_RESULTS)/5_eco_unwire.txt); \
	  ECO_REPAIRED=$(FLOW_RESULTS)/5_4_eco_repaired.odb ECO_OUT=$@ ECO_UNWIRE=$(FLOW_RESULTS)/5_eco_unwire.txt \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt && break; \
	  test $$(wc -l < $(FLOW_RESULTS)/5_eco_unwire.txt) -gt $$before || exit 1; \
	done
	test -f $@
	ECO_DB=$@ ECO_SPEF=$(FLOW_RESULTS)/5_eco_end.spef ECO_LABEL=end \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_end

# final database, netlist and GDS from the repaired database
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_eco.odb
	cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

layout: $(FLOW_RESULTS)/6_final.gds
