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
