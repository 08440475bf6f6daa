# ============================================================================
# Makefile
# Unit tests of the slice units
# ============================================================================

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/parity/unit
JOBS  := 3

VERILATOR_FLAGS := --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal \
                   --x-assign unique --x-initial unique

PARITY_FILES := $(ROOT)/tests/unit/rpe_parity_tb.sv \
                $(ROOT)/rtl/rpe_parity.sv \
                $(ROOT)/rtl/rpe_sram.sv \
                $(ROOT)/sim/fakeram_256x128.sv

DRAIN_FILES := $(ROOT)/tests/unit/rpe_drain_tb.sv \
               $(ROOT)/rtl/rpe_slots.sv \
               $(ROOT)/rtl/rpe_parity.sv \
               $(ROOT)/rtl/rpe_drain.sv \
               $(ROOT)/rtl/rpe_sram.sv \
               $(ROOT)/sim/fakeram_256x128.sv

GF_MUL_FILES := $(ROOT)/tests/unit/rpe_gf_mul_tb.sv \
                $(ROOT)/rtl/rpe_gf_mul.sv

RX_FILES := $(ROOT)/tests/unit/rpe_rx_tb.sv \
            $(ROOT)/tests/unit/top/cells/ICGx1_ASAP7_75t_R.sv \
            $(ROOT)/rtl/rpe_clock_gate.sv

SLICE_FILES := $(addprefix $(ROOT)/,rtl/rpe_sram.sv rtl/rpe_clock_gate.sv rtl/rpe_sync.sv \
                 rtl/rpe_crc32c.sv rtl/rpe_rx.sv rtl/rpe_stage.sv rtl/rpe_gf_mul.sv \
                 rtl/rpe_slots.sv rtl/rpe_parity.sv rtl/rpe_drain.sv rtl/rpe_mbist.sv \
                 rtl/rpe_slice.sv sim/fakeram_256x128.sv tests/unit/top/cells/ICGx1_ASAP7_75t_R.sv \
                 tb/rpe_model_pkg.sv tb/rpe_slice_tb.sv)

.PHONY: all parity drain gf_mul rx rx-case lanes8 lint

all: lint gf_mul parity drain rx rx-case lanes8

# Lint
lint:
	verilator --lint-only -Wall $(ROOT)/tests/unit/lint.vlt $(ROOT)/rtl/rpe_gf_mul.sv --top-module rpe_gf_mul
	verilator --lint-only -Wall -GLANES=8 $(ROOT)/tests/unit/lint.vlt $(ROOT)/rtl/rpe_gf_mul.sv --top-module rpe_gf_mul
	verilator --lint-only -Wall $(ROOT)/tests/unit/lint.vlt $(ROOT)/rtl/rpe_slots.sv --top-module rpe_slots
	verilator --lint-only -Wall $(ROOT)/tests/unit/lint.vlt $(ROOT)/rtl/rpe_parity.sv --top-module rpe_parity
	verilator --lint-only -Wall $(ROOT)/tests/unit/lint.vlt $(ROOT)/rtl/rpe_drain.sv --top-module rpe_drain

# Read-modify-write banks
parity: $(BUILD)/rpe_parity_tb/rpe_parity_tb
	$< +verilator+seed+$(or $(SEED),1) +verilator+rand+reset+2 | tee $(BUILD)/rpe_parity_tb.log
	grep -q '^PASS rpe_parity_tb' $(BUILD)/rpe_parity_tb.log

$(BUILD)/rpe_parity_tb/rpe_parity_tb: $(PARITY_FILES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module rpe_parity_tb -Mdir $(BUILD)/rpe_parity_tb -o rpe_parity_tb $(PARITY_FILES)

# Slots, banks and drain together
drain: $(BUILD)/rpe_drain_tb/rpe_drain_tb
	$< +verilator+seed+$(or $(SEED),1) +verilator+rand+reset+2 | tee $(BUILD)/rpe_drain_tb.log
	grep -q '^PASS rpe_drain_tb' $(BUILD)/rpe_drain_tb.log

$(BUILD)/rpe_drain_tb/rpe_drain_tb: $(DRAIN_FILES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module rpe_drain_tb -Mdir $(BUILD)/rpe_drain_tb -o rpe_drain_tb $(DRAIN_FILES)

# Multipliers at 16 and 8 lanes
gf_mul: $(BUILD)/rpe_gf_mul_tb_16/rpe_gf_mul_tb $(BUILD)/rpe_gf_mul_tb_8/rpe_gf_mul_tb
	for lanes in 16 8; do \
	  $(BUILD)/rpe_gf_mul_tb_$$lanes/rpe_gf_mul_tb +verilator+seed+$(or $(SEED),1) | tee $(BUILD)/rpe_gf_mul_tb_$$lanes.log; \
	  grep -q '^PASS rpe_gf_mul_tb' $(BUILD)/rpe_gf_mul_tb_$$lanes.log || exit 1; \
	done

$(BUILD)/rpe_gf_mul_tb_%/rpe_gf_mul_tb: $(GF_MUL_FILES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GLANES=$* --top-module rpe_gf_mul_tb -Mdir $(BUILD)/rpe_gf_mul_tb_$* -o rpe_gf_mul_tb $(GF_MUL_FILES)

# Digest split in Icarus
# Verilator wraps a select past the top of a power-of-two vector, as
# synthesis need not, so this test runs in Icarus, where such a read is
# unknown.
rx: $(BUILD)/rpe_rx_tb.vvp
	vvp -n $< | tee $(BUILD)/rpe_rx_tb.log
	grep -q '^PASS rpe_rx_tb' $(BUILD)/rpe_rx_tb.log

$(BUILD)/rpe_rx_tb.vvp: $(RX_FILES) $(ROOT)/rtl/rpe_rx.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(RX_FILES) $(ROOT)/rtl/rpe_rx.sv

# Bad case: digest lanes summed at the select's width
rx-case: $(ROOT)/tests/cases/rx_digest_wide_lane.patch $(RX_FILES) $(ROOT)/rtl/rpe_rx.sv
	mkdir -p $(BUILD)/rx_case/rtl
	cp $(ROOT)/rtl/rpe_rx.sv $(BUILD)/rx_case/rtl/rpe_rx.sv
	patch -s -d $(BUILD)/rx_case -p1 < $<
	iverilog -g2012 -o $(BUILD)/rx_case/rpe_rx_tb.vvp $(RX_FILES) $(BUILD)/rx_case/rtl/rpe_rx.sv
	vvp -n $(BUILD)/rx_case/rpe_rx_tb.vvp > $(BUILD)/rx_case/rpe_rx_tb.log
	grep -q '^FAIL rpe_rx_tb' $(BUILD)/rx_case/rpe_rx_tb.log

# Slice bench at 8 lanes: 512 cycles per 4 KiB PDU, drain-bound at k = 1 and
# input-bound at k = 2 and 10, with every cycle counted at k = 2 and 10
lanes8: $(BUILD)/rpe_slice_tb_8/rpe_slice_tb
	cd $(ROOT) && $< +test=rate_k1 +period_ns=0.941 | tee $(BUILD)/rpe_slice_tb_8.log
	grep -v '^- ' $(BUILD)/rpe_slice_tb_8.log | tail -n 1 | grep -q '^BENCH PASS'
	grep -q '^FIGURE pdu_cycles_k1 512$$' $(BUILD)/rpe_slice_tb_8.log
	for k in 2 10; do \
	  (cd $(ROOT) && $< +test=rate_exact_k$$k +period_ns=0.941) | tee $(BUILD)/rpe_slice_tb_8_k$$k.log; \
	  grep -v '^- ' $(BUILD)/rpe_slice_tb_8_k$$k.log | tail -n 1 | grep -q '^BENCH PASS' || exit 1; \
	  grep -q '^FIGURE pdu_cycles_k'$$k' 512.00$$' $(BUILD)/rpe_slice_tb_8_k$$k.log || exit 1; \
	done

$(BUILD)/rpe_slice_tb_8/rpe_slice_tb: $(SLICE_FILES)
	mkdir -p $(BUILD)/rpe_slice_tb_8
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -DRPE_SLICE_LANES8 \
	  --top-module rpe_slice_tb -Mdir $(BUILD)/rpe_slice_tb_8 -o rpe_slice_tb $(SLICE_FILES)
