// ============================================================================
// rpe_egress.sv
// Parity merge chain and verdict status merge
// ============================================================================

module rpe_egress (
  input  logic                clk,
  input  logic [5:0]          packer_rst_n,
  input  logic [2:0]          chain_rst_n,
  input  logic                output_rst_n,
  input  logic [5:0]          verdict_rst_n,
  input  logic [2:0]          status_rst_n,
  input  logic                scan_en,

  input  logic [5:0]          drn_valid,
  output logic [5:0]          drn_ready,
  input  logic [5:0][127:0]   drn_data,
  input  logic [5:0]          drn_last,
  input  logic [5:0]          drn_parity,
  input  logic [5:0][15:0]    drn_ttag,

  input  logic [5:0]          vrd_valid,
  output logic [5:0]          vrd_ready,
  input  logic [5:0]          vrd_pass,
  input  logic [5:0][15:0]    vrd_ttag,
  input  logic [5:0][15:0]    vrd_datao,

  output logic                egr_tvalid,
  input  logic                egr_tready,
  output logic [511:0]        egr_tdata,
  output logic                egr_tlast,
  output logic [2:0]          egr_tid,
  output logic [16:0]         egr_tuser,

  output logic                egr_sts_valid,
  output logic                egr_sts_pass,
  output logic [2:0]          egr_sts_slice,
  output logic [15:0]         egr_sts_ttag,
  output logic [15:0]         egr_sts_datao
);

  // ==========================================================================
  // Packers
  // ==========================================================================

  logic [5:0]        beat_valid;
  logic [5:0]        beat_valid_next;
  logic [5:0][532:0] beat;
  logic [5:0]        beat_take;

  for (genvar s = 0; s < 6; s++) begin : g_packer
    rpe_packer #(
      .SLICE (3'(s))
    ) u_packer (
      .clk        (clk),
      .rst_n      (packer_rst_n[s]),
      .scan_en    (scan_en),
      .drn_valid  (drn_valid[s]),
      .drn_ready  (drn_ready[s]),
      .drn_data   (drn_data[s]),
      .drn_last   (drn_last[s]),
      .drn_parity (drn_parity[s]),
      .drn_ttag   (drn_ttag[s]),
      .beat_valid      (beat_valid[s]),
      .beat_valid_next (beat_valid_next[s]),
      .beat            (beat[s]),
      .beat_take  (beat_take[s])
    );
  end

  // ==========================================================================
  // Parity merge chain, one stage per column
  // ==========================================================================

  logic [3:0]        chain_valid;
  logic [3:0]        chain_valid_next;
  logic [3:0][532:0] chain_data;
  logic [3:0]        chain_ready;

  assign chain_valid[0] = 1'b0;
  assign chain_valid_next[0] = 1'b0;
  assign chain_data[0] = '0;

  for (genvar c = 0; c < 3; c++) begin : g_chain
    rpe_merge_stage #(
      .WIDTH           (533),
      .UPSTREAM_WEIGHT (2 * c)
    ) u_stage (
      .clk       (clk),
      .rst_n     (chain_rst_n[c]),
      .scan_en   (scan_en),
      .up_valid       (chain_valid[c]),
      .up_valid_next  (chain_valid_next[c]),
      .up_data        (chain_data[c]),
      .up_ready       (chain_ready[c]),
      .a_valid        (beat_valid[c]),
      .a_valid_next   (beat_valid_next[c]),
      .a_data         (beat[c]),
      .a_take         (beat_take[c]),
      .b_valid        (beat_valid[c + 3]),
      .b_valid_next   (beat_valid_next[c + 3]),
      .b_data         (beat[c + 3]),
      .b_take         (beat_take[c + 3]),
      .out_valid      (chain_valid[c + 1]),
      .out_valid_next (chain_valid_next[c + 1]),
      .out_data       (chain_data[c + 1]),
      .out_ready      (chain_ready[c + 1])
    );
  end

  // ==========================================================================
  // East edge output and skid registers
  // ==========================================================================

  logic [532:0] output_beat;

  rpe_merge_stage #(
    .WIDTH           (533),
    .UPSTREAM_WEIGHT (1),
    .LOCAL_INPUTS    (1'b0)
  ) u_output (
    .clk       (clk),
    .rst_n     (output_rst_n),
    .scan_en   (scan_en),
    .up_valid       (chain_valid[3]),
    .up_valid_next  (chain_valid_next[3]),
    .up_data        (chain_data[3]),
    .up_ready       (chain_ready[3]),
    .a_valid        (1'b0),
    .a_valid_next   (1'b0),
    .a_data         ('0),
    .a_take         (),
    .b_valid        (1'b0),
    .b_valid_next   (1'b0),
    .b_data         ('0),
    .b_take         (),
    .out_valid      (egr_tvalid),
    .out_valid_next (),
    .out_data       (output_beat),
    .out_ready      (egr_tready)
  );

  assign egr_tdata = output_beat[511:0];
  assign egr_tuser = output_beat[528:512];
  assign egr_tlast = output_beat[529];
  assign egr_tid = output_beat[532:530];

  // ==========================================================================
  // Verdict buffers
  // ==========================================================================

  logic [5:0]       head_valid;
  logic [5:0]       head_valid_next;
  logic [5:0][35:0] head;
  logic [5:0]       head_take;

  for (genvar s = 0; s < 6; s++) begin : g_verdict
    rpe_verdict_buffer #(
      .SLICE (3'(s))
    ) u_buffer (
      .clk        (clk),
      .rst_n      (verdict_rst_n[s]),
      .scan_en    (scan_en),
      .vrd_valid  (vrd_valid[s]),
      .vrd_ready  (vrd_ready[s]),
      .vrd_pass   (vrd_pass[s]),
      .vrd_ttag   (vrd_ttag[s]),
      .vrd_datao  (vrd_datao[s]),
      .head_valid      (head_valid[s]),
      .head_valid_next (head_valid_next[s]),
      .head            (head[s]),
      .head_take       (head_take[s])
    );
  end

  // ==========================================================================
  // Status merge chain
  // ==========================================================================

  logic [3:0]       status_valid;
  logic [3:0]       status_valid_next;
  logic [3:0][35:0] status_data;
  logic [3:0]       status_ready;

  assign status_valid[0] = 1'b0;
  assign status_valid_next[0] = 1'b0;
  assign status_data[0] = '0;
  assign status_ready[3] = 1'b1;

  for (genvar c = 0; c < 3; c++) begin : g_status
    rpe_merge_stage #(
      .WIDTH           (36),
      .UPSTREAM_WEIGHT (2 * c)
    ) u_stage (
      .clk       (clk),
      .rst_n     (status_rst_n[c]),
      .scan_en   (scan_en),
      .up_valid       (status_valid[c]),
      .up_valid_next  (status_valid_next[c]),
      .up_data        (status_data[c]),
      .up_ready       (status_ready[c]),
      .a_valid        (head_valid[c]),
      .a_valid_next   (head_valid_next[c]),
      .a_data         (head[c]),
      .a_take         (head_take[c]),
      .b_valid        (head_valid[c + 3]),
      .b_valid_next   (head_valid_next[c + 3]),
      .b_data         (head[c + 3]),
      .b_take         (head_take[c + 3]),
      .out_valid      (status_valid[c + 1]),
      .out_valid_next (status_valid_next[c + 1]),
      .out_data       (status_data[c + 1]),
      .out_ready      (status_ready[c + 1])
    );
  end

  // East edge status register
  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      egr_sts_valid <= 1'b0;
    end else begin
      egr_sts_valid <= status_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    {egr_sts_slice, egr_sts_pass, egr_sts_ttag, egr_sts_datao} <= status_data[3];
  end

endmodule
