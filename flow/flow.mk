FLOW_WORK ?= build/flow
FLOW_PLATFORM := build/platform/asap7_m7
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tile_binner/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/tile_binner/base
QUEUE_DEPTH ?= 4

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the SDF and ICG cells enter only by the scan script and the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  QUEUE_DEPTH=$(QUEUE_DEPTH) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETTINGS := flow/config.mk design.json

.PHONY: platform synth floorplan place place-check global-place global-place-check early

platform: $(FLOW_PLATFORM)/config.mk

# The copy keeps the kit's file dates, so the stamp is the copy's config.mk touched afterwards.
$(FLOW_PLATFORM)/config.mk: flow/make_platform.tcl
	tclsh flow/make_platform.tcl $(FLOW_PLATFORM)
	touch $@

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_PLATFORM)/config.mk $(FLOW_RTL) constraints/func.sdc $(FLOW_SETTINGS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/tapcell.tcl flow/pdn.tcl flow/grid_share.tcl
	$(ORFS) do-floorplan

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/connect_supplies.tcl
	$(ORFS) do-place

# Holds a database to the floorplan and scan targets, and fails on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
FLOW_CHECK = CHECK_CONFIG=flow/config.mk CHECK_SDC=constraints/func.sdc \
  openroad -no_init -no_splash -exit -threads 6

place-check: $(FLOW_RESULTS)/3_place.odb
	CHECK_ODB=$< CHECK_STAGE=placed $(FLOW_CHECK) -log $(FLOW_REPORTS)/3_place_check.log scripts/check_floorplan.tcl

# the flow through global placement, for CI
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place-check: $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$< CHECK_STAGE=global $(FLOW_CHECK) -log $(FLOW_REPORTS)/3_3_place_check.log scripts/check_floorplan.tcl

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/tile_binner.toml --early $< --out $(FLOW_WORK)/early
