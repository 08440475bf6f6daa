// ============================================================================
// rpe_slice.sv
// Emden-RPE slice: receive, staging, parity and drain
// ============================================================================

module rpe_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,

  input  logic         cfg_valid,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         drn_valid,
  input  logic         drn_ready,
  output logic [127:0] drn_data,
  output logic         drn_last,
  output logic         drn_parity,
  output logic [15:0]  drn_ttag,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic         vrd_pass,
  output logic [15:0]  vrd_ttag,
  output logic [15:0]  vrd_datao,

  output logic         idle,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  // ==========================================================================
  // Reset and test controls
  // ==========================================================================

  logic reset_pin;
  logic reset_n;
  logic datapath_reset_n;
  logic mb_active;
  logic clear;
  logic mbist_request;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    reset_n <= reset_pin;
  end

  // The receive and staging units are held in reset from the MBIST request
  // until the slot table clear, which also keeps in_ready at 0. The request
  // itself is included because MBIST starts one cycle after a slice reset.
  always_ff @(posedge clk) begin
    datapath_reset_n <= reset_n && !mbist_request && !mb_active && !clear;
  end

  rpe_sync u_mbist_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (mbist_request)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic [15:0]  lkp_ttag;
  logic         lkp_hit;
  logic [1:0]   lkp_slot;
  logic [3:0]   lkp_k;
  logic         lkp_cancel;
  logic [3:0]   slot_cancel;

  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [127:0] word_data;
  logic [3:0]   word_pad;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_first;
  logic         fill_last;
  logic [127:0] fill_data;

  logic         check_valid;
  logic [31:0]  check_digest;
  logic         result_valid;
  logic         result_match;

  logic         pdu_valid;
  logic         pdu_pass;
  logic [1:0]   pdu_slot;
  logic         pdu_cancelled;
  logic [3:0]   pdu_strip;
  logic [7:0]   pdu_word;
  logic [7:0]   pdu_last;
  logic [4:0]   pdu_bytes;

  logic         rx_idle;

  rpe_rx u_rx (
    .clk           (clk),
    .rst_n         (datapath_reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_pass      (vrd_pass),
    .vrd_ttag      (vrd_ttag),
    .vrd_datao     (vrd_datao),
    .lkp_ttag      (lkp_ttag),
    .lkp_hit       (lkp_hit),
    .lkp_slot      (lkp_slot),
    .lkp_k         (lkp_k),
    .lkp_cancel    (lkp_cancel),
    .slot_cancel   (slot_cancel),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_data     (word_data),
    .word_pad      (word_pad),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .check_valid   (check_valid),
    .check_digest  (check_digest),
    .result_valid  (result_valid),
    .result_match  (result_match),
    .pdu_valid     (pdu_valid),
    .pdu_pass      (pdu_pass),
    .pdu_slot      (pdu_slot),
    .pdu_cancelled (pdu_cancelled),
    .pdu_strip     (pdu_strip),
    .pdu_word      (pdu_word),
    .pdu_last      (pdu_last),
    .pdu_bytes     (pdu_bytes),
    .idle          (rx_idle)
  );

  rpe_crc32c u_crc32c (
    .clk           (clk),
    .rst_n         (datapath_reset_n),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_data     (word_data),
    .word_pad      (word_pad),
    .check_valid   (check_valid),
    .check_digest  (check_digest),
    .result_valid  (result_valid),
    .result_match  (result_match)
  );

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic              rb_valid;
  logic              rb_ready;
  logic [1:0]        rb_slot;
  logic              rb_cancelled;
  logic [3:0]        rb_strip;
  logic [7:0]        rb_word;
  logic [4:0]        rb_bytes;
  logic [127:0]      rb_data;

  logic [1:0]        stg_ce;
  logic [1:0]        stg_we;
  logic [1:0][7:0]   stg_addr;
  logic [1:0][127:0] stg_wd;
  logic [1:0][127:0] stg_rd;

  logic              stage_idle;

  rpe_stage u_stage (
    .clk           (clk),
    .rst_n         (datapath_reset_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_first    (fill_first),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .pdu_valid     (pdu_valid),
    .pdu_pass      (pdu_pass),
    .pdu_slot      (pdu_slot),
    .pdu_cancelled (pdu_cancelled),
    .pdu_strip     (pdu_strip),
    .pdu_word      (pdu_word),
    .pdu_last      (pdu_last),
    .pdu_bytes     (pdu_bytes),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_slot       (rb_slot),
    .rb_cancelled  (rb_cancelled),
    .rb_strip      (rb_strip),
    .rb_word       (rb_word),
    .rb_bytes      (rb_bytes),
    .rb_data       (rb_data),
    .stg_ce        (stg_ce),
    .stg_we        (stg_we),
    .stg_addr      (stg_addr),
    .stg_wd        (stg_wd),
    .stg_rd        (stg_rd),
    .slot_cancel   (slot_cancel),
    .idle          (stage_idle)
  );

  // ==========================================================================
  // Slots and multipliers
  // ==========================================================================

  logic [9:0][7:0]   coef_p;
  logic [9:0][7:0]   coef_q;
  logic              wb_valid;
  logic [1:0]        wb_slot;
  logic [4:0]        wb_bytes;
  logic [3:0]        slot_drain;
  logic [3:0][15:0]  slot_ttag;
  logic              drain_done;
  logic [1:0]        drain_slot;
  logic [3:0]        map_clear;

  rpe_slots u_slots (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .lkp_ttag      (lkp_ttag),
    .lkp_hit       (lkp_hit),
    .lkp_slot      (lkp_slot),
    .lkp_k         (lkp_k),
    .lkp_cancel    (lkp_cancel),
    .slot_cancel   (slot_cancel),
    .coef_p        (coef_p),
    .coef_q        (coef_q),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_bytes      (wb_bytes),
    .slot_drain    (slot_drain),
    .slot_ttag     (slot_ttag),
    .drain_done    (drain_done),
    .drain_slot    (drain_slot),
    .map_clear     (map_clear)
  );

  logic              upd_valid;
  logic              upd_ready;
  logic [1:0]        upd_slot;
  logic              upd_cancelled;
  logic [7:0]        upd_word;
  logic [4:0]        upd_bytes;
  logic [127:0]      upd_p;
  logic [127:0]      upd_q;

  rpe_gf_mul #(
    .LANES (LANES)
  ) u_gf_mul (
    .clk           (clk),
    .rst_n         (reset_n),
    .rb_valid      (rb_valid),
    .rb_ready      (rb_ready),
    .rb_slot       (rb_slot),
    .rb_cancelled  (rb_cancelled),
    .rb_strip      (rb_strip),
    .rb_word       (rb_word),
    .rb_bytes      (rb_bytes),
    .rb_data       (rb_data),
    .coef_p        (coef_p),
    .coef_q        (coef_q),
    .slot_cancel   (slot_cancel),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_slot      (upd_slot),
    .upd_cancelled (upd_cancelled),
    .upd_word      (upd_word),
    .upd_bytes     (upd_bytes),
    .upd_p         (upd_p),
    .upd_q         (upd_q)
  );

  // Words inside the multiplier, which no other idle term covers
  logic [3:0] multiplier_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      multiplier_words <= '0;
    end else begin
      multiplier_words <= multiplier_words + {3'd0, rb_valid && rb_ready} - {3'd0, upd_valid && upd_ready};
    end
  end

  // ==========================================================================
  // Parity and drain
  // ==========================================================================

  logic              dr_req;
  logic [1:0]        dr_slot;
  logic              dr_parity;
  logic [7:0]        dr_word;
  logic              dr_grant;
  logic              dr_rvalid;
  logic [127:0]      dr_rdata;

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_wd;
  logic [7:0][127:0] bank_rd;

  logic              pipe_idle;
  logic              parity_idle;
  logic              drain_ready;

  rpe_parity #(
    .LANES (LANES)
  ) u_parity (
    .clk           (clk),
    .rst_n         (reset_n),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_slot      (upd_slot),
    .upd_cancelled (upd_cancelled),
    .upd_word      (upd_word),
    .upd_bytes     (upd_bytes),
    .upd_p         (upd_p),
    .upd_q         (upd_q),
    .slot_cancel   (slot_cancel),
    .map_clear     (map_clear),
    .wb_valid      (wb_valid),
    .wb_slot       (wb_slot),
    .wb_bytes      (wb_bytes),
    .dr_req        (dr_req),
    .dr_slot       (dr_slot),
    .dr_parity     (dr_parity),
    .dr_word       (dr_word),
    .dr_grant      (dr_grant),
    .dr_rvalid     (dr_rvalid),
    .dr_rdata      (dr_rdata),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wd       (bank_wd),
    .bank_rd       (bank_rd),
    .pipe_idle     (pipe_idle)
  );

  always_ff @(posedge clk) begin
    drain_ready <= drn_ready;
  end

  rpe_drain u_drain (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (clear),
    .slot_drain    (slot_drain),
    .slot_ttag     (slot_ttag),
    .dr_req        (dr_req),
    .dr_slot       (dr_slot),
    .dr_parity     (dr_parity),
    .dr_word       (dr_word),
    .dr_grant      (dr_grant),
    .dr_rvalid     (dr_rvalid),
    .dr_rdata      (dr_rdata),
    .drain_done    (drain_done),
    .drain_slot    (drain_slot),
    .drn_valid     (drn_valid),
    .drn_ready     (drain_ready),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .drn_parity    (drn_parity),
    .drn_ttag      (drn_ttag),
    .pipe_idle     (pipe_idle),
    .parity_idle   (parity_idle)
  );

  // ==========================================================================
  // MBIST and SRAMs
  // ==========================================================================

  logic [9:0]         mb_ce;
  logic [9:0]         mb_we;
  logic [9:0][7:0]    mb_addr;
  logic [9:0][127:0]  mb_wd;
  logic [9:0][127:0]  mb_rd;
  logic               mbist_done_unit;
  logic [9:0]         mbist_fail_unit;

  rpe_mbist u_mbist (
    .clk           (clk),
    .rst_n         (reset_n),
    .request       (mbist_request),
    .mb_active     (mb_active),
    .clear         (clear),
    .mbist_done    (mbist_done_unit),
    .mbist_fail    (mbist_fail_unit),
    .mb_ce         (mb_ce),
    .mb_we         (mb_we),
    .mb_addr       (mb_addr),
    .mb_wd         (mb_wd),
    .mb_rd         (mb_rd)
  );

  // SRAM 0 and 1 are staging, 2 to 9 parity banks 0 to 7
  logic [9:0]         sram_ce;
  logic [9:0]         sram_we;
  logic [9:0][7:0]    sram_addr;
  logic [9:0][127:0]  sram_wd;
  logic [9:0][127:0]  sram_rd;
  logic [9:0]         function_ce;
  logic [9:0]         function_we;
  logic [9:0][7:0]    function_addr;
  logic [9:0][127:0]  function_wd;

  assign function_ce = {bank_ce, stg_ce};
  assign function_we = {bank_we, stg_we};
  assign function_addr = {bank_addr, stg_addr};
  assign function_wd = {bank_wd, stg_wd};

  assign sram_ce = mb_active ? mb_ce : function_ce;
  assign sram_we = mb_active ? mb_we : function_we;
  assign sram_addr = mb_active ? mb_addr : function_addr;
  assign sram_wd = mb_active ? mb_wd : function_wd;

  assign stg_rd = sram_rd[1:0];
  assign bank_rd = sram_rd[9:2];
  assign mb_rd = sram_rd;

  rpe_sram u_stage0 (
    .clk  (clk),
    .ce   (sram_ce[0]),
    .we   (sram_we[0]),
    .addr (sram_addr[0]),
    .wd   (sram_wd[0]),
    .rd   (sram_rd[0])
  );

  rpe_sram u_stage1 (
    .clk  (clk),
    .ce   (sram_ce[1]),
    .we   (sram_we[1]),
    .addr (sram_addr[1]),
    .wd   (sram_wd[1]),
    .rd   (sram_rd[1])
  );

  rpe_sram u_bank0 (
    .clk  (clk),
    .ce   (sram_ce[2]),
    .we   (sram_we[2]),
    .addr (sram_addr[2]),
    .wd   (sram_wd[2]),
    .rd   (sram_rd[2])
  );

  rpe_sram u_bank1 (
    .clk  (clk),
    .ce   (sram_ce[3]),
    .we   (sram_we[3]),
    .addr (sram_addr[3]),
    .wd   (sram_wd[3]),
    .rd   (sram_rd[3])
  );

  rpe_sram u_bank2 (
    .clk  (clk),
    .ce   (sram_ce[4]),
    .we   (sram_we[4]),
    .addr (sram_addr[4]),
    .wd   (sram_wd[4]),
    .rd   (sram_rd[4])
  );

  rpe_sram u_bank3 (
    .clk  (clk),
    .ce   (sram_ce[5]),
    .we   (sram_we[5]),
    .addr (sram_addr[5]),
    .wd   (sram_wd[5]),
    .rd   (sram_rd[5])
  );

  rpe_sram u_bank4 (
    .clk  (clk),
    .ce   (sram_ce[6]),
    .we   (sram_we[6]),
    .addr (sram_addr[6]),
    .wd   (sram_wd[6]),
    .rd   (sram_rd[6])
  );

  rpe_sram u_bank5 (
    .clk  (clk),
    .ce   (sram_ce[7]),
    .we   (sram_we[7]),
    .addr (sram_addr[7]),
    .wd   (sram_wd[7]),
    .rd   (sram_rd[7])
  );

  rpe_sram u_bank6 (
    .clk  (clk),
    .ce   (sram_ce[8]),
    .we   (sram_we[8]),
    .addr (sram_addr[8]),
    .wd   (sram_wd[8]),
    .rd   (sram_rd[8])
  );

  rpe_sram u_bank7 (
    .clk  (clk),
    .ce   (sram_ce[9]),
    .we   (sram_we[9]),
    .addr (sram_addr[9]),
    .wd   (sram_wd[9]),
    .rd   (sram_rd[9])
  );

  // ==========================================================================
  // Status outputs
  // ==========================================================================

  // The slot table shows a completed slot in slot_drain one cycle after its
  // last write-back, when pipe_idle is already 1, so that cycle is covered here.
  logic writeback_last;

  always_ff @(posedge clk) begin
    writeback_last <= wb_valid;
  end

  always_ff @(posedge clk) begin
    idle <= parity_idle && !writeback_last && rx_idle && stage_idle && (multiplier_words == 4'd0) && !mb_active && !clear;
    mbist_done <= mbist_done_unit;
    mbist_fail <= mbist_fail_unit;
  end

endmodule
