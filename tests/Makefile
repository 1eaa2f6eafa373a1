SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# PATHS
# Names carry a CHECKS_ prefix so that this file can be included from the top level.
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/checks
CHECKS_PLACED := $(CHECKS_ROOT)/build/flow/3_place.odb
CHECKS_SYNTH := $(CHECKS_ROOT)/build/flow/1_synth.v

# Cores of the checks, a taskset list
CHECK_CORES ?= 12-14
CHECK_THREADS ?= 3
CHECKS_OPENROAD = taskset -c $(CHECK_CORES) openroad -no_init -exit -threads $(CHECK_THREADS)

# Each check reads the placed database unless its variable names another.
SCAN_ODB ?= $(CHECKS_PLACED)
POWER_ODB ?= $(CHECKS_PLACED)
SHARES_NETLIST ?= $(CHECKS_PLACED)
CLOCKS_ODB ?= $(CHECKS_ROOT)/build/flow/7_eco.odb
CLOCKS_SPEF ?= $(CHECKS_ROOT)/build/flow/7_eco.spef
VIEWS ?= $(CHECKS_ROOT)/build/flow/views
export SCAN_ODB POWER_ODB SHARES_NETLIST CHECK_CORES

.PHONY: checks checks-bad check-xcheck check-xcheck-bad check-scan-flush check-scan-flush-bad \
        check-power check-power-bad check-shares check-shares-bad check-clocks check-clocks-bad \
        check-held-operands check-held-operands-bad check-views check-views-bad

checks: check-xcheck check-scan-flush check-shares check-held-operands

checks-bad: check-xcheck-bad check-scan-flush-bad check-shares-bad check-power-bad check-clocks-bad \
            check-held-operands-bad

check-xcheck:
	$(CHECKS_ROOT)/tests/xcheck/run.sh

check-scan-flush:
	$(CHECKS_ROOT)/tests/scan_flush/run.sh

check-power:
	$(CHECKS_ROOT)/tests/power/run.sh

check-shares:
	$(CHECKS_ROOT)/tests/shares/run.sh

check-held-operands:
	$(CHECKS_ROOT)/tests/held_operands/run.sh

# Clock insertion delay, skew and utilization of a routed database.
check-clocks:
	mkdir -p $(CHECKS_BUILD)
	cd $(CHECKS_ROOT) && CLOCKS_ODB=$(CLOCKS_ODB) CLOCKS_SPEF=$(CLOCKS_SPEF) CLOCKS_SUMMARY=$(CHECKS_BUILD)/clocks.txt \
	  $(CHECKS_OPENROAD) tests/clocks/clocks.tcl > $(CHECKS_BUILD)/clocks.log 2>&1 \
	  || { tail -n 5 $(CHECKS_BUILD)/clocks.log; exit 1; }
	cat $(CHECKS_BUILD)/clocks.txt

# Hand-off views read back: LEF against GDS, each SDC on the netlist, each timing model
# against the routed netlist and SPEF at its corner.
check-views:
	mkdir -p $(CHECKS_BUILD)/views
	cd $(CHECKS_ROOT) && VIEWS=$(VIEWS) VIEWS_BUILD=$(CHECKS_BUILD)/views tests/views/run.sh 2>&1 \
	  | tee $(CHECKS_BUILD)/views.log

# BAD INPUTS
# Each check must fail on a broken copy of its input, and say why.

# The store unit's head register no longer loads during reset, so pt_out_tdest, tlast and
# tkeep stay unknown until the first beat.
check-xcheck-bad:
	rm -rf $(CHECKS_BUILD)/xcheck_bad
	mkdir -p $(CHECKS_BUILD)/xcheck_bad
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/xcheck_bad/rtl
	sed -i 's/(head_load | ~rst_n)/(head_load)/' $(CHECKS_BUILD)/xcheck_bad/rtl/fps_store_unit.sv
	! grep -q 'head_load | ~rst_n' $(CHECKS_BUILD)/xcheck_bad/rtl/fps_store_unit.sv
	if XCHECK_RTL=$(CHECKS_BUILD)/xcheck_bad/rtl XCHECK_BUILD=$(CHECKS_BUILD)/xcheck_bad \
	  $(CHECKS_ROOT)/tests/xcheck/run.sh > $(CHECKS_BUILD)/xcheck_bad.log 2>&1; then \
	  echo "xcheck passed a store unit whose outputs are unknown after reset"; exit 1; fi
	grep -m 1 'unknown at core_clk .* pt_out_tdest' $(CHECKS_BUILD)/xcheck_bad.log
	tail -n 1 $(CHECKS_BUILD)/xcheck_bad.log

# The clock gate of every lane's read register is held open, so the register loads the bank
# output in rows that carry no record for its lane.
check-held-operands-bad:
	rm -rf $(CHECKS_BUILD)/held_bad
	mkdir -p $(CHECKS_BUILD)/held_bad
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_BUILD)/held_bad/rtl
	sed -i 's/\.enable  (lane_take \&\& !hold)/.enable  (1'"'"'b1)/' $(CHECKS_BUILD)/held_bad/rtl/fps_lane.sv
	! grep -q 'enable  (lane_take' $(CHECKS_BUILD)/held_bad/rtl/fps_lane.sv
	if HELD_RTL=$(CHECKS_BUILD)/held_bad/rtl HELD_BUILD=$(CHECKS_BUILD)/held_bad \
	  $(CHECKS_ROOT)/tests/held_operands/run.sh > $(CHECKS_BUILD)/held_bad.log 2>&1; then \
	  echo "held_operands passed a lane whose read register loads in every cycle"; exit 1; fi
	grep -E ' [1-9][0-9]* toggles while idle$$' $(CHECKS_BUILD)/held_bad.log
	tail -n 1 $(CHECKS_BUILD)/held_bad.log

# One scan flop has its scan enable tied low.
check-scan-flush-bad:
	mkdir -p $(CHECKS_BUILD)/scan_flush_bad
	cd $(CHECKS_ROOT) && SCAN_BAD_ODB=$(CHECKS_BUILD)/scan_flush_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/scan_flush/bad_scan_enable.tcl > $(CHECKS_BUILD)/scan_flush_bad/break.log 2>&1
	if SCAN_ODB=$(CHECKS_BUILD)/scan_flush_bad/bad.odb SCAN_BUILD=$(CHECKS_BUILD)/scan_flush_bad \
	  $(CHECKS_ROOT)/tests/scan_flush/run.sh > $(CHECKS_BUILD)/scan_flush_bad.log 2>&1; then \
	  echo "scan_flush passed a chain with a flop out of shift mode"; exit 1; fi
	grep -E ' [1-9][0-9]* wrong$$' $(CHECKS_BUILD)/scan_flush_bad.log
	tail -n 1 $(CHECKS_BUILD)/scan_flush_bad.log

# Every cell of the synthesized netlist is renamed to its SLVT twin.
check-shares-bad:
	mkdir -p $(CHECKS_BUILD)/shares_bad
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|R) /\1SL /' $(CHECKS_SYNTH) > $(CHECKS_BUILD)/shares_bad/all_slvt.v
	if SHARES_NETLIST=$(CHECKS_BUILD)/shares_bad/all_slvt.v SHARES_BUILD=$(CHECKS_BUILD)/shares_bad \
	  $(CHECKS_ROOT)/tests/shares/run.sh > $(CHECKS_BUILD)/shares_bad.log 2>&1; then \
	  echo "shares passed a netlist of SLVT cells only"; exit 1; fi
	grep 'FAIL SLVT share' $(CHECKS_BUILD)/shares_bad.log
	tail -n 1 $(CHECKS_BUILD)/shares_bad.log

# The clock gates of the lane pipelines are held open, which raises the idle and quarter-load power.
# POWER_SPEF and POWER_RTL of the good run apply to the broken copy as well.
check-power-bad:
	mkdir -p $(CHECKS_BUILD)/power_bad
	cd $(CHECKS_ROOT) && POWER_BAD_ODB=$(CHECKS_BUILD)/power_bad/open_gates.odb \
	  $(CHECKS_OPENROAD) tests/power/bad_open_gates.tcl > $(CHECKS_BUILD)/power_bad/break.log 2>&1
	if POWER_ODB=$(CHECKS_BUILD)/power_bad/open_gates.odb POWER_BUILD=$(CHECKS_BUILD)/power_bad \
	  POWER_SUMMARY=$(CHECKS_BUILD)/power_bad/power.txt $(CHECKS_ROOT)/tests/power/run.sh \
	  > $(CHECKS_BUILD)/power_bad.log 2>&1; then \
	  echo "power passed a design whose lane clock gates never close"; exit 1; fi
	grep -e '^FAIL' -e '^POWER FAIL' $(CHECKS_BUILD)/power_bad.log

# One register of the output queue has no clock net.
check-clocks-bad:
	mkdir -p $(CHECKS_BUILD)/clocks_bad
	cd $(CHECKS_ROOT) && CLOCKS_ODB=$(CLOCKS_ODB) CLOCKS_BAD_ODB=$(CHECKS_BUILD)/clocks_bad/bad.odb \
	  $(CHECKS_OPENROAD) tests/clocks/bad_clock.tcl > $(CHECKS_BUILD)/clocks_bad/break.log 2>&1
	if cd $(CHECKS_ROOT) && CLOCKS_ODB=$(CHECKS_BUILD)/clocks_bad/bad.odb CLOCKS_SPEF=$(CLOCKS_SPEF) \
	  CLOCKS_SUMMARY=$(CHECKS_BUILD)/clocks_bad/clocks.txt $(CHECKS_OPENROAD) tests/clocks/clocks.tcl \
	  > $(CHECKS_BUILD)/clocks_bad.log 2>&1; then \
	  echo "clocks passed a register without a clock"; exit 1; fi
	grep '^FAIL .* clock pins without a clock arrival' $(CHECKS_BUILD)/clocks_bad.log

# A copy of the views whose LEF has pt_in_tvalid 1 um off its GDS pin and M7 closed
# over the SoC bus, and whose func SDC names a port that the netlist lacks. A second
# copy has the late model at SS in place of the early one.
check-views-bad:
	rm -rf $(CHECKS_BUILD)/views_bad $(CHECKS_BUILD)/views_bad_model
	mkdir -p $(CHECKS_BUILD)/views_bad/views $(CHECKS_BUILD)/views_bad_model/views
	for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $(CHECKS_BUILD)/views_bad/views/; done
	for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $(CHECKS_BUILD)/views_bad_model/views/; done
	rm $(CHECKS_BUILD)/views_bad/views/avellino_fps.lef $(CHECKS_BUILD)/views_bad/views/avellino_fps_func.sdc \
	  $(CHECKS_BUILD)/views_bad_model/views/avellino_fps_slow_early.lib
	awk '/^  PIN pt_in_tvalid$$/ { moved = 1 } moved && /^ *RECT/ { $$2 += 1; $$4 += 1; moved = 0 } \
	  /^  OBS/ { obs = 1 } obs && /LAYER M7 ;/ { print; print "     RECT  0 0 262.656 198.72 ;"; skip = 1; next } \
	  skip && /RECT/ { next } /LAYER/ { skip = 0 } { print }' \
	  $(VIEWS)/avellino_fps.lef > $(CHECKS_BUILD)/views_bad/views/avellino_fps.lef
	sed 's/get_ports {pt_in_tvalid}/get_ports {pt_in_tvalid_q}/' $(VIEWS)/avellino_fps_func.sdc \
	  > $(CHECKS_BUILD)/views_bad/views/avellino_fps_func.sdc
	sed 's/^library (avellino_fps_slow)/library (avellino_fps_slow_early)/' $(VIEWS)/avellino_fps_slow.lib \
	  > $(CHECKS_BUILD)/views_bad_model/views/avellino_fps_slow_early.lib
	if cd $(CHECKS_ROOT) && VIEWS=$(CHECKS_BUILD)/views_bad/views VIEWS_BUILD=$(CHECKS_BUILD)/views_bad VIEWS_PARTS="layout sdc" \
	  tests/views/run.sh > $(CHECKS_BUILD)/views_bad.log 2>&1; then \
	  echo "check-views passed a moved pin, a closed bus stripe and an unmatched port"; exit 1; fi
	grep '^FAIL pin pt_in_tvalid: LEF M' $(CHECKS_BUILD)/views_bad.log
	grep '^FAIL the LEF obstructs all of M7' $(CHECKS_BUILD)/views_bad.log
	grep '^FAIL func SDC: [1-9][0-9]* warnings' $(CHECKS_BUILD)/views_bad.log
	tail -n 1 $(CHECKS_BUILD)/views_bad.log
	if cd $(CHECKS_ROOT) && VIEWS=$(CHECKS_BUILD)/views_bad_model/views VIEWS_BUILD=$(CHECKS_BUILD)/views_bad_model \
	  VIEWS_PARTS=models VIEWS_CORNERS=slow tests/views/run.sh > $(CHECKS_BUILD)/views_bad_model.log 2>&1; then \
	  echo "check-views passed a late model in place of the early one"; exit 1; fi
	grep '^slow  *pt_in_tready hold .* FAIL$$' $(CHECKS_BUILD)/views_bad_model.log
	grep '^FAIL model at slow: arcs beyond the tolerance' $(CHECKS_BUILD)/views_bad_model.log
	tail -n 1 $(CHECKS_BUILD)/views_bad_model.log
