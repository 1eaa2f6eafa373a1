SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# TOOLS
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 12
CORE_SET := 0-11
BUILD := build/flow
LOGS := $(BUILD)/logs
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/avellino_fps/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/avellino_fps/base

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list
# is given here on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_CALL := taskset -c $(CORE_SET) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS := $(ORFS_CALL) WORK_HOME=$(ORFS_WORK)
OPENROAD := taskset -c $(CORE_SET) openroad -no_init -exit -threads $(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/avellino_fps_func.sdc constraints/avellino_fps_shift.sdc
SETTINGS := flow/settings.tcl $(SDC)

.PHONY: all flow synth floorplan pdn scan place picture ci-flow signoff-early signoff-layout \
        check-floorplan check-floorplan-bad clean-flow sim bench

all: flow

flow: place

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) design.json flow/config.mk constraints/avellino_fps_func.sdc
	mkdir -p $(LOGS)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth_area.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OWN STAGES
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

$(BUILD)/3_scan.odb: $(BUILD)/2_pdn.odb flow/scan_swap.tcl $(SETTINGS)
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/3_scan.log

$(BUILD)/3_global.odb: $(BUILD)/3_scan.odb flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(SETTINGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global.log

$(BUILD)/3_place.odb: $(BUILD)/3_global.odb flow/place.tcl $(SETTINGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# The layout pictures of the placed and the final design, fillers left out.
picture: runs/placed.png runs/final.png

runs/placed.png: $(BUILD)/3_place.odb flow/layout_picture.tcl flow/layout_picture.py
	PICTURE_ODB=$< $(OPENROAD) flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1
	klayout -zz -rd boxes_file=$(BUILD)/layout_boxes.txt -rd png_file=$@ -r flow/layout_picture.py

runs/final.png: $(BUILD)/7_eco.odb flow/layout_picture.tcl flow/layout_picture.py
	PICTURE_ODB=$< $(OPENROAD) flow/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1
	klayout -zz -rd boxes_file=$(BUILD)/layout_boxes.txt -rd png_file=$@ -r flow/layout_picture.py

# CHECKS
# CI runs the flow through global placement and chain stitching, and then sign-off's
# checks of the constraints, the macros and the supply, and the floorplan test.
CHECKED := $(BUILD)/3_global.odb

ci-flow: signoff-early signoff-layout check-floorplan check-floorplan-bad

signoff-early: $(CHECKED)
	signoff run signoff/avellino_fps.toml --early $(CHECKED)

signoff-layout: $(CHECKED)
	signoff run signoff/avellino_fps.toml --only macros,grid -D layout=$(basename $(notdir $(CHECKED)))

check-floorplan: $(CHECKED)
	PLACED_ODB=$(CHECKED) $(OPENROAD) tests/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same test on a copy with one macro turned the wrong way, and on one with a spare
# cell missing and a version tie displaced, must fail, and say why.
check-floorplan-bad: $(BUILD)/3_global.odb
	$(OPENROAD) tests/cases/wrong_orientation.tcl > $(LOGS)/wrong_orientation.log 2>&1
	if PLACED_ODB=$(BUILD)/cases/wrong_orientation.odb $(OPENROAD) tests/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a macro with the wrong orientation"; exit 1; fi
	grep "FAIL: g_lane\[0\].u_bank0/u_macro has orientation R0" $(LOGS)/check_floorplan_bad.log
	$(OPENROAD) tests/cases/spare_faults.tcl > $(LOGS)/spare_faults.log 2>&1
	if PLACED_ODB=$(BUILD)/cases/spare_faults.odb $(OPENROAD) tests/check_floorplan.tcl > $(LOGS)/check_floorplan_spares.log 2>&1; then \
	  echo "check_floorplan passed a missing spare cell and a displaced version tie"; exit 1; fi
	grep "FAIL: spare group spare_selector_0 has 1 NAND2x1_ASAP7_75t_R, not 2" $(LOGS)/check_floorplan_spares.log
	grep "FAIL: version tie u_reg_port/u_version.g_bit\[1\].u_high is [0-9.]* um from its gate" $(LOGS)/check_floorplan_spares.log

clean-flow:
	rm -rf $(BUILD)

# BENCH
# The bench keeps its own Makefile; these only forward to its runs.
sim bench:
	@if [ -f tb/Makefile ]; then $(MAKE) -C tb run; else echo "no tb/Makefile"; exit 1; fi
include flow/backend.mk
include ci.mk
