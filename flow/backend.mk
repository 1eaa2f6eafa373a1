# CLOCK TREE, ROUTING AND HAND-OFF
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CORNERS_TCL := flow/corners.tcl $(SETTINGS)
VIEWS := $(BUILD)/views
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
PYTHON_EXE ?= python3

.PHONY: cts route final views eco

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds
eco: $(BUILD)/7_eco.gds
views: $(VIEWS)/avellino_fps.gds $(VIEWS)/avellino_fps.lef $(VIEWS)/avellino_fps_slow.lib $(VIEWS)/avellino_fps_fast.lib \
       $(VIEWS)/avellino_fps.v $(VIEWS)/avellino_fps_func.sdc $(VIEWS)/avellino_fps_shift.sdc

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/4_cts.tcl $(CORNERS_TCL)
	$(OPENROAD) flow/4_cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/5_1_global.odb: $(BUILD)/4_cts.odb flow/5_1_global.tcl $(CORNERS_TCL)
	$(OPENROAD) flow/5_1_global.tcl 2>&1 | tee $(LOGS)/5_1_global.log

$(BUILD)/5_route.odb: $(BUILD)/5_1_global.odb flow/5_2_detail.tcl $(SETTINGS)
	$(OPENROAD) flow/5_2_detail.tcl 2>&1 | tee $(LOGS)/5_2_detail.log

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/5_route.odb flow/6_final.tcl $(CORNERS_TCL)
	$(OPENROAD) flow/6_final.tcl 2>&1 | tee $(LOGS)/6_final.log

# ECO in two rounds: swaps and buffers on the final database, a new route of the
# block where cells were added, buffers for the slew and capacitance misses of the
# new wires with another route of the block, and swaps alone on the final wires.
# Each route keeps the guides of the nets that the edits left alone.
ECO_TCL := flow/7_eco.tcl flow/eco_clock.tcl $(CORNERS_TCL)

$(BUILD)/7_eco_edit.odb $(BUILD)/7_eco_edit_moved.txt &: $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(ECO_TCL)
	ECO_INPUT=6_final ECO_OUTPUT=7_eco_edit ECO_BUFFERS=1 $(OPENROAD) flow/7_eco.tcl 2>&1 | tee $(LOGS)/7_eco_edit.log

$(BUILD)/7_eco_route.odb $(BUILD)/7_eco_route.spef &: $(BUILD)/7_eco_edit.odb $(BUILD)/7_eco_edit_moved.txt flow/7_eco_route.tcl flow/eco_route.tcl $(CORNERS_TCL)
	$(OPENROAD) flow/7_eco_route.tcl 2>&1 | tee $(LOGS)/7_eco_route.log

$(BUILD)/7_eco_electrical.odb $(BUILD)/7_eco_electrical.spef &: $(BUILD)/7_eco_route.odb $(BUILD)/7_eco_route.spef flow/7_eco_electrical.tcl flow/eco_route.tcl $(CORNERS_TCL)
	$(OPENROAD) flow/7_eco_electrical.tcl 2>&1 | tee $(LOGS)/7_eco_electrical.log

$(BUILD)/7_eco.odb $(BUILD)/7_eco.def $(BUILD)/7_eco.v $(BUILD)/7_eco.spef &: $(BUILD)/7_eco_electrical.odb $(BUILD)/7_eco_electrical.spef $(ECO_TCL)
	ECO_INPUT=7_eco_electrical ECO_OUTPUT=7_eco ECO_BUFFERS=0 $(OPENROAD) flow/7_eco.tcl 2>&1 | tee $(LOGS)/7_eco.log

# GDS
# KLayout reads the LEF paths of the .lyt from the DEF's folder, so the copy of the
# platform's .lyt is written for build/flow. The SRAMs have no layout in the kit and
# stay empty cells.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)

$(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=avellino_fps -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/$*_gds.log

# VIEWS
# The hand-off views of the final database. The GDS is the flow's own, with filler
# cells and taps: neither the kit nor the flow's ASAP7 platform has a metal fill.
# Each corner's late and early timing models are written in a session of its own,
# from the func SDC without set_driving_cell, which would count the clock port's
# driver into every arc.
VIEW_ODB := $(BUILD)/7_eco.odb
VIEW_GDS := $(VIEW_ODB:.odb=.gds)
VIEW_WORK = $(VIEWS)/work
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SESSION = VIEWS=$(VIEWS) VIEW_ODB=$(VIEW_ODB) $(OPENROAD) flow/views.tcl
VIEW_MODELS := $(VIEW_CORNERS:%=$(VIEWS)/avellino_fps_%.lib)
VIEW_EARLY_MODELS := $(VIEW_CORNERS:%=$(VIEWS)/avellino_fps_%_early.lib)

views: $(VIEWS)/avellino_fps.gds $(VIEWS)/avellino_fps.lef $(VIEWS)/avellino_fps.v $(VIEWS)/avellino_fps_physical.v \
       $(VIEWS)/avellino_fps.spef $(VIEW_MODELS) $(VIEW_EARLY_MODELS) $(VIEW_MODES:%=$(VIEWS)/avellino_fps_%.sdc)

$(VIEWS)/avellino_fps.lef $(VIEWS)/avellino_fps.v $(VIEWS)/avellino_fps_physical.v $(VIEWS)/avellino_fps.spef &: \
    $(VIEW_ODB) flow/views.tcl $(CORNERS_TCL)
	mkdir -p $(VIEW_WORK)
	VIEW_STEP=layout $(VIEW_SESSION) 2>&1 | tee $(VIEW_WORK)/layout.log

$(VIEW_WORK)/model.sdc: constraints/avellino_fps_func.sdc
	mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $< > $@

# Static patterns, since avellino_fps_%.lib would also match an early model.
$(VIEW_MODELS): $(VIEWS)/avellino_fps_%.lib: $(VIEWS)/avellino_fps.v $(VIEWS)/avellino_fps.spef $(VIEW_WORK)/model.sdc \
    flow/views.tcl $(CORNERS_TCL)
	VIEW_STEP=model VIEW_CORNER=$* $(VIEW_SESSION) 2>&1 | tee $(VIEW_WORK)/model_$*.log

$(VIEW_EARLY_MODELS): $(VIEWS)/avellino_fps_%_early.lib: $(VIEWS)/avellino_fps_%.lib
	@test $@ -nt $(VIEW_WORK)/avellino_fps_$*.written.lib || { echo "$@ was not written with $<"; exit 1; }

$(VIEWS)/avellino_fps_%.sdc: constraints/avellino_fps_%.sdc $(VIEWS)/avellino_fps.v $(VIEWS)/avellino_fps.spef flow/views.tcl $(CORNERS_TCL)
	VIEW_STEP=sdc VIEW_MODE=$* $(VIEW_SESSION) 2>&1 | tee $(VIEW_WORK)/sdc_$*.log

$(VIEWS)/avellino_fps.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# SIGN-OFF
# The block from its checkout to the ECO's GDS and the hand-off views, the sign-off
# command on the ECO's database, and the project's own checks on its netlist.
FINAL := $(BUILD)/7_eco
CHECK_FINAL := SCAN_ODB=$(CURDIR)/$(FINAL).odb SHARES_NETLIST=$(CURDIR)/$(FINAL).odb \
               POWER_ODB=$(CURDIR)/$(FINAL).odb POWER_SPEF=$(CURDIR)/$(FINAL).spef \
               CLOCKS_ODB=$(CURDIR)/$(FINAL).odb CLOCKS_SPEF=$(CURDIR)/$(FINAL).spef

# BASE LAYERS
# The digest of the ECO database's base layers (every cell's name, master, place and
# orientation), which a later metal change is held to. The database must match the
# committed digest of release 1.3 that BASE_DIGEST names; empty, the digest is only
# written. The same comparison on a copy with one cell moved must fail.
BASE_DIGEST ?= runs/release_1_3_base_layers.sha256
base-layers: $(BUILD)/base_layers.sha256

$(BUILD)/base_layers.sha256: $(FINAL).odb flow/base_layers.tcl $(BASE_DIGEST)
	BASE_ODB=$< BASE_OUTPUT=$(BUILD)/base_layers $(if $(BASE_DIGEST),BASE_DIGEST=$(BASE_DIGEST)) \
	  $(OPENROAD) flow/base_layers.tcl 2>&1 | tee $(LOGS)/base_layers.log

base-layers-bad: $(BUILD)/base_layers.sha256
	$(OPENROAD) tests/cases/moved_cell.tcl > $(LOGS)/moved_cell.log 2>&1
	if BASE_ODB=$(BUILD)/cases/moved_cell.odb BASE_OUTPUT=$(BUILD)/cases/moved_cell BASE_DIGEST=$(BUILD)/base_layers.sha256 \
	  $(OPENROAD) flow/base_layers.tcl > $(LOGS)/base_layers_bad.log 2>&1; then \
	  echo "the base layer comparison passed a database with one cell moved"; exit 1; fi
	grep "FAIL: base layers differ in logic" $(LOGS)/base_layers_bad.log
	grep "FAIL: base layers differ in all" $(LOGS)/base_layers_bad.log

.PHONY: signoff signoff-command signoff-checks base-layers base-layers-bad

signoff: signoff-command signoff-checks

signoff-command: eco views
	signoff run signoff/avellino_fps.toml -j 8 --out build/signoff/avellino_fps

signoff-checks: eco base-layers base-layers-bad
	tests/latency/run.sh
	$(MAKE) --no-print-directory -C tests checks check-power check-clocks $(CHECK_FINAL)
