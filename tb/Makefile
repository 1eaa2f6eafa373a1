ROOT      := $(abspath ..)
BUILD     := $(ROOT)/build/bench
RTL       := $(addprefix $(ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))'))
MODELS    := $(wildcard $(ROOT)/tb/models/*.v)
BENCH     := $(ROOT)/tb/avellino_fps_tb.sv
PROGRAM   := $(BUILD)/obj/Vavellino_fps_tb
PERIOD_NS ?= 1.0
TEST      ?= workload
SEED      ?= 1
ARGS      ?=

# name, then its plusargs with commas for spaces
RUNS := workload:+test=workload \
        quarter:+test=quarter \
        idle:+test=idle \
        stalls1:+test=stalls,+seed=1 \
        stalls2:+test=stalls,+seed=2 \
        deep:+test=deep \
        edges:+test=edges \
        outstall:+test=outstall \
        reset_core:+test=reset_core \
        reset_cfg:+test=reset_cfg \
        regs:+test=regs \
        regs_slow:+test=regs,+period_ns=13

comma := ,

.PHONY: build run all selftest stall-steps-bad clean

build: $(PROGRAM)

$(PROGRAM): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -I$(ROOT)/rtl \
	  --top-module avellino_fps_tb --Mdir $(BUILD)/obj $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(BUILD)/build.log; exit 1)

run: $(PROGRAM)
	cd $(ROOT) && $(PROGRAM) +verilator+seed+1 +test=$(TEST) +seed=$(SEED) $(ARGS) +period_ns=$(PERIOD_NS)

selftest: $(PROGRAM)
	cd $(ROOT) && $(PROGRAM) +test=selftest

all: $(PROGRAM)
	@cd $(ROOT); passed=0; failed=0; \
	for entry in $(RUNS); do \
	  name=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(PROGRAM) +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $(BUILD)/run.$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(BUILD)/run.$$name.log | grep -v '^FIGURE' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BUILD)/run.$$name.log; then \
	    passed=$$((passed + 1)); printf '%-11s pass %6.1f s\n' $$name $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf '%-11s FAIL %6.1f s  %s\n' $$name $$seconds "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $(BUILD)/run.$$name.log || echo "$$last")"; \
	  fi; \
	  grep '^FIGURE' $(BUILD)/run.$$name.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# BAD INPUT
# The bucket manager reads have_far_q inverted at its hold and at the pass end's wait, so
# the flop toggles and the pass end starts one cycle late after an odd hold. The outstall
# run must fail on its stall steps.
BAD       := $(BUILD)/stall_steps_bad
BAD_BM    := $(BAD)/rtl/fps_bucket_manager.sv

stall-steps-bad:
	rm -rf $(BAD)
	mkdir -p $(BAD)/rtl
	cp $(RTL) $(BAD)/rtl/
	sed -i -e "s/^\( *\)\(if (busy_q \&\& far_valid) have_far_q <= 1'b1;\)/\1have_far_q <= ~have_far_q;\n\1\2/" \
	  -e "s/PE_IDLE: if (have_far_q \&\& have_stats_q/PE_IDLE: if (~have_far_q \&\& have_stats_q/" $(BAD_BM)
	grep -q '^ *have_far_q <= ~have_far_q;$$' $(BAD_BM)
	grep -q 'PE_IDLE: if (~have_far_q && have_stats_q' $(BAD_BM)
	$(MAKE) --no-print-directory build BUILD=$(BAD) RTL="$(addprefix $(BAD)/rtl/,$(notdir $(RTL)))"
	cd $(ROOT) && $(BAD)/obj/Vavellino_fps_tb +verilator+seed+1 +test=outstall +period_ns=$(PERIOD_NS) \
	  > $(BAD)/run.outstall.log 2>&1 || true
	if ! grep -q '^BENCH FAIL' $(BAD)/run.outstall.log; then \
	  echo "outstall passed a bucket manager whose pass end waits for a phase of the clock"; exit 1; fi
	grep -m 1 'BENCH FAIL .* with each hold one cycle shorter' $(BAD)/run.outstall.log

clean:
	rm -rf $(BUILD)
