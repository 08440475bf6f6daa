# ============================================================================
# Makefile
# Unit tests of the top-level units
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/C/unit
JOBS  := 3
CELLS := $(wildcard $(ROOT)/tests/unit/top/cells/*.sv)
TOP_RTL := $(shell python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ROOT)/design.json'))['files']))")

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) --timescale 1ns/1ps -Wno-fatal \
                   --x-assign unique --x-initial unique

TESTS := rpe_narrow_tb rpe_ingress_tb rpe_cfg_tb rpe_tap_tb rpe_egress_tb rpe_verdict_buffer_tb

.PHONY: all lint $(TESTS) verdict-overflow verdict-case

all: lint $(TESTS) verdict-overflow verdict-case

# Lint of the whole top with the slice
lint:
	verilator --lint-only -Wall --top-module rpe_top $(ROOT)/tests/unit/top/lint.vlt \
	  $(CELLS) $(ROOT)/sim/fakeram_256x128.sv $(TOP_RTL) \
	  -Wno-UNUSEDSIGNAL

# One binary per test, each with the units it needs
rpe_narrow_tb_FILES         := rtl/rpe_clock_gate.sv rtl/rpe_sync.sv rtl/rpe_narrow.sv
rpe_ingress_tb_FILES        := rtl/rpe_ingress.sv
rpe_cfg_tb_FILES            := rtl/rpe_clock_gate.sv rtl/rpe_cfg.sv
rpe_tap_tb_FILES            := rtl/rpe_sync.sv rtl/rpe_tap.sv
rpe_egress_tb_FILES         := rtl/rpe_clock_gate.sv rtl/rpe_packer.sv rtl/rpe_merge_stage.sv \
                               rtl/rpe_verdict_buffer.sv rtl/rpe_egress.sv
rpe_verdict_buffer_tb_FILES := rtl/rpe_clock_gate.sv rtl/rpe_verdict_buffer.sv

$(TESTS):
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ \
	  $(CELLS) $(addprefix $(ROOT)/,$($@_FILES)) $(ROOT)/tests/unit/top/$@.sv > $(BUILD)/$@.build.log
	$(BUILD)/$@/$@ +verilator+seed+$(or $(SEED),1) +verilator+rand+reset+2 | tee $(BUILD)/$@.log
	grep -q '^PASS $@' $(BUILD)/$@.log

# Verdict buffer overflow after reset
# The fifth verdict into a full buffer must stop the run at the assertion.
verdict-overflow: rpe_verdict_buffer_tb
	! $(BUILD)/rpe_verdict_buffer_tb/rpe_verdict_buffer_tb +verilator+seed+$(or $(SEED),1) +verilator+rand+reset+2 +overflow \
	  > $(BUILD)/verdict_overflow.log 2>&1
	grep -q 'Assertion failed in rpe_verdict_buffer_tb.dut.no_overflow' $(BUILD)/verdict_overflow.log

# Bad case: overflow assertion judged before the first reset
verdict-case: $(ROOT)/tests/cases/verdict_buffer_unguarded.patch
	mkdir -p $(BUILD)/verdict_case/rtl
	cp $(ROOT)/rtl/rpe_verdict_buffer.sv $(BUILD)/verdict_case/rtl/rpe_verdict_buffer.sv
	patch -s -d $(BUILD)/verdict_case -p1 < $<
	verilator $(VERILATOR_FLAGS) --top-module rpe_verdict_buffer_tb -Mdir $(BUILD)/verdict_case/obj -o rpe_verdict_buffer_tb \
	  $(CELLS) $(ROOT)/rtl/rpe_clock_gate.sv $(BUILD)/verdict_case/rtl/rpe_verdict_buffer.sv \
	  $(ROOT)/tests/unit/top/rpe_verdict_buffer_tb.sv > $(BUILD)/verdict_case/build.log
	! $(BUILD)/verdict_case/obj/rpe_verdict_buffer_tb +verilator+seed+$(or $(SEED),1) +verilator+rand+reset+2 \
	  > $(BUILD)/verdict_case/run.log 2>&1
	grep -q 'Assertion failed in rpe_verdict_buffer_tb.dut.no_overflow' $(BUILD)/verdict_case/run.log

# ----------------------------------------------------------------------------
# Faults in rpe_cfg that only the top bench shows
# ----------------------------------------------------------------------------
# Each case patches a copy of the RTL with one fault of tests/cases, builds
# the sign-off's top bench on it with the sign-off's Verilator options, and
# runs the one bench run that must catch it: the run must end BENCH FAIL.
#   cfg_reset_unrequested: any POWER write sets SLICE_RESET while it is clear;
#     test=power's POWER = 0x2 with the clamp released must stay ignored.
#   cfg_phase_unreset: rst_n leaves the command sequencer's phase as it was;
#     test=reset_sweep's resets during a configuration beat must each return
#     two configuration credits and let the power-up beat complete.
BENCH_FILES := sim/fakeram_256x128.sv tb/rpe_model_pkg.sv
BENCH_CASES := cfg_reset_unrequested cfg_phase_unreset
BENCH_RUN_cfg_reset_unrequested := +test=power +seed=2
BENCH_RUN_cfg_phase_unreset     := +test=reset_sweep +seed=9

.PHONY: bench-cases $(addprefix bench-case-,$(BENCH_CASES))
bench-cases: $(addprefix bench-case-,$(BENCH_CASES))

$(addprefix bench-case-,$(BENCH_CASES)): bench-case-%: $(ROOT)/tests/cases/%.patch
	rm -rf $(BUILD)/bench_case_$*
	mkdir -p $(BUILD)/bench_case_$*
	cp -r $(ROOT)/rtl $(BUILD)/bench_case_$*/rtl
	patch -s -d $(BUILD)/bench_case_$* -p1 < $<
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal --top-module rpe_top_tb \
	  -Mdir $(BUILD)/bench_case_$*/obj -o rpe_top_tb $(CELLS) $(addprefix $(ROOT)/,$(BENCH_FILES)) \
	  $(patsubst $(ROOT)/rtl/%,$(BUILD)/bench_case_$*/rtl/%,$(TOP_RTL)) $(ROOT)/tb/rpe_top_tb.sv \
	  > $(BUILD)/bench_case_$*/build.log
	cd $(ROOT) && $(BUILD)/bench_case_$*/obj/rpe_top_tb $(BENCH_RUN_$*) +period_ns=0.941 \
	  > $(BUILD)/bench_case_$*/run.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BUILD)/bench_case_$*/run.log
	@echo "bad case caught: $* fails $(BENCH_RUN_$*)"
