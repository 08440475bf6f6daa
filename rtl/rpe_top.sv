// ============================================================================
// rpe_top.sv
// Emden-RPE top level with six slices
// ============================================================================

module rpe_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ing_tvalid,
  input  logic [511:0] ing_tdata,
  input  logic [63:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [2:0]   ing_tdest,
  output logic [6:0]   ing_credit,

  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic [511:0] egr_tdata,
  output logic         egr_tlast,
  output logic [2:0]   egr_tid,
  output logic [16:0]  egr_tuser,

  output logic         egr_sts_valid,
  output logic         egr_sts_pass,
  output logic [2:0]   egr_sts_slice,
  output logic [15:0]  egr_sts_ttag,
  output logic [15:0]  egr_sts_datao,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // rst_n is synchronized, then registered once for distribution. Every clk
  // register takes it as a synchronous reset. The distribution register is
  // copied for each block that the floorplan places on its own, so that no
  // copy has to reach across the die. Every copy loads reset_sync_n, so the
  // latency is the same everywhere, and keep stops synthesis from merging
  // the copies.
  logic            reset_sync_n;
  logic            ingress_rst_n;
  logic [2:0]      column_rst_n;
  logic            cfg_rst_n;
  logic [5:0]      packer_rst_n;
  logic [2:0]      chain_rst_n;
  logic            output_rst_n;
  logic [5:0]      verdict_rst_n;
  logic [2:0]      status_rst_n;
  logic [5:0]      narrow_rst_n;
  logic [5:0][3:0] group_rst_n;

  rpe_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // Ingress and configuration copies
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n <= reset_sync_n;
  end

  for (genvar c = 0; c < 3; c++) begin : g_column_reset
    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n[c] <= reset_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_rst_n <= reset_sync_n;
  end

  // Egress copies
  for (genvar s = 0; s < 6; s++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      packer_rst_n[s] <= reset_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      verdict_rst_n[s] <= reset_sync_n;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_stage_reset
    (* keep *)
    always_ff @(posedge clk) begin
      chain_rst_n[c] <= reset_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      status_rst_n[c] <= reset_sync_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    output_rst_n <= reset_sync_n;
  end

  // Narrow copies
  for (genvar n = 0; n < 6; n++) begin : g_narrow_reset
    (* keep *)
    always_ff @(posedge clk) begin
      narrow_rst_n[n] <= reset_sync_n;
    end

    for (genvar g = 0; g < 4; g++) begin : g_group
      (* keep *)
      always_ff @(posedge clk) begin
        group_rst_n[n][g] <= reset_sync_n;
      end
    end
  end

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic [5:0]          bus_valid;
  logic [2:0][511:0]   bus_data;
  logic [2:0][5:0]     bus_index;
  logic [2:0]          bus_last;

  logic                config_valid;
  logic [511:0]        config_data;
  logic [7:0]          config_present;
  logic                config_credit;

  logic [5:0]          narrow_credit;
  logic                beats_clear;
  logic [15:0]         dest_drops;
  logic [15:0]         clamp_drops;

  logic [5:0]          mbist_request;

  logic                clamp;
  logic [2:0]          clamp_enable;
  logic [5:0]          slice_rst_n;

  // Slice inputs
  logic [5:0]          in_valid;
  logic [5:0][127:0]   in_data;
  logic [5:0][15:0]    in_keep;
  logic [5:0]          in_last;
  logic [5:0]          cfg_valid;
  logic [2:0][7:0]     cfg_addr;
  logic [2:0][31:0]    cfg_data;
  logic [5:0]          drn_ready;
  logic [5:0]          vrd_ready;
  logic [5:0]          mbist_start;

  // Slice outputs at the slice pins
  logic [5:0]          slice_in_ready;
  logic [5:0]          slice_drn_valid;
  logic [5:0][127:0]   slice_drn_data;
  logic [5:0]          slice_drn_last;
  logic [5:0]          slice_drn_parity;
  logic [5:0][15:0]    slice_drn_ttag;
  logic [5:0]          slice_vrd_valid;
  logic [5:0]          slice_vrd_pass;
  logic [5:0][15:0]    slice_vrd_ttag;
  logic [5:0][15:0]    slice_vrd_datao;
  logic [5:0]          slice_idle;
  logic [5:0]          slice_mbist_done;
  logic [5:0][9:0]     slice_mbist_fail;
  logic [5:0][2:0]     slice_scan_out;

  // Slice outputs past the clamps
  logic [5:0]          in_ready;
  logic [5:0]          drn_valid;
  logic [5:0][127:0]   drn_data;
  logic [5:0]          drn_last;
  logic [5:0]          drn_parity;
  logic [5:0][15:0]    drn_ttag;
  logic [5:0]          vrd_valid;
  logic [5:0]          vrd_pass;
  logic [5:0][15:0]    vrd_ttag;
  logic [5:0][15:0]    vrd_datao;
  logic [5:0]          idle;
  logic [5:0]          mbist_done;
  logic [5:0][9:0]     mbist_fail;
  logic [5:0][2:0]     clamped_scan_out;

  // ==========================================================================
  // Ingress and configuration
  // ==========================================================================

  rpe_ingress u_ingress (
    .clk            (clk),
    .rst_n          (ingress_rst_n),
    .column_rst_n   (column_rst_n),
    .clamp          (clamp),
    .ing_tvalid     (ing_tvalid),
    .ing_tdata      (ing_tdata),
    .ing_tkeep      (ing_tkeep),
    .ing_tlast      (ing_tlast),
    .ing_tdest      (ing_tdest),
    .ing_credit     (ing_credit),
    .bus_valid      (bus_valid),
    .bus_data       (bus_data),
    .bus_index      (bus_index),
    .bus_last       (bus_last),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .config_present (config_present),
    .config_credit  (config_credit),
    .narrow_credit  (narrow_credit),
    .beats_clear    (beats_clear),
    .dest_drops     (dest_drops),
    .clamp_drops    (clamp_drops)
  );

  rpe_cfg u_cfg (
    .clk            (clk),
    .rst_n          (cfg_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .config_present (config_present),
    .config_credit  (config_credit),
    .slice_idle     (idle),
    .beats_clear    (beats_clear),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .clamp          (clamp),
    .clamp_enable   (clamp_enable),
    .slice_rst_n    (slice_rst_n)
  );

  // ==========================================================================
  // Narrows
  // ==========================================================================

  rpe_narrow u_narrow0 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[0]),
    .group_rst_n   (group_rst_n[0]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[0]),
    .bus_data      (bus_data[0]),
    .bus_index     (bus_index[0]),
    .bus_last      (bus_last[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_data       (in_data[0]),
    .in_keep       (in_keep[0]),
    .in_last       (in_last[0]),
    .credit        (narrow_credit[0]),
    .mbist_request (mbist_request[0]),
    .slice_idle    (idle[0]),
    .mbist_start   (mbist_start[0])
  );

  rpe_narrow u_narrow1 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[1]),
    .group_rst_n   (group_rst_n[1]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[1]),
    .bus_data      (bus_data[1]),
    .bus_index     (bus_index[1]),
    .bus_last      (bus_last[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_data       (in_data[1]),
    .in_keep       (in_keep[1]),
    .in_last       (in_last[1]),
    .credit        (narrow_credit[1]),
    .mbist_request (mbist_request[1]),
    .slice_idle    (idle[1]),
    .mbist_start   (mbist_start[1])
  );

  rpe_narrow u_narrow2 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[2]),
    .group_rst_n   (group_rst_n[2]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[2]),
    .bus_data      (bus_data[2]),
    .bus_index     (bus_index[2]),
    .bus_last      (bus_last[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_data       (in_data[2]),
    .in_keep       (in_keep[2]),
    .in_last       (in_last[2]),
    .credit        (narrow_credit[2]),
    .mbist_request (mbist_request[2]),
    .slice_idle    (idle[2]),
    .mbist_start   (mbist_start[2])
  );

  rpe_narrow u_narrow3 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[3]),
    .group_rst_n   (group_rst_n[3]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[3]),
    .bus_data      (bus_data[0]),
    .bus_index     (bus_index[0]),
    .bus_last      (bus_last[0]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_data       (in_data[3]),
    .in_keep       (in_keep[3]),
    .in_last       (in_last[3]),
    .credit        (narrow_credit[3]),
    .mbist_request (mbist_request[3]),
    .slice_idle    (idle[3]),
    .mbist_start   (mbist_start[3])
  );

  rpe_narrow u_narrow4 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[4]),
    .group_rst_n   (group_rst_n[4]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[4]),
    .bus_data      (bus_data[1]),
    .bus_index     (bus_index[1]),
    .bus_last      (bus_last[1]),
    .in_valid      (in_valid[4]),
    .in_ready      (in_ready[4]),
    .in_data       (in_data[4]),
    .in_keep       (in_keep[4]),
    .in_last       (in_last[4]),
    .credit        (narrow_credit[4]),
    .mbist_request (mbist_request[4]),
    .slice_idle    (idle[4]),
    .mbist_start   (mbist_start[4])
  );

  rpe_narrow u_narrow5 (
    .clk           (clk),
    .rst_n         (narrow_rst_n[5]),
    .group_rst_n   (group_rst_n[5]),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid[5]),
    .bus_data      (bus_data[2]),
    .bus_index     (bus_index[2]),
    .bus_last      (bus_last[2]),
    .in_valid      (in_valid[5]),
    .in_ready      (in_ready[5]),
    .in_data       (in_data[5]),
    .in_keep       (in_keep[5]),
    .in_last       (in_last[5]),
    .credit        (narrow_credit[5]),
    .mbist_request (mbist_request[5]),
    .slice_idle    (idle[5]),
    .mbist_start   (mbist_start[5])
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  rpe_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .in_valid    (in_valid[0]),
    .in_ready    (slice_in_ready[0]),
    .in_data     (in_data[0]),
    .in_keep     (in_keep[0]),
    .in_last     (in_last[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_data    (cfg_data[0]),
    .drn_valid   (slice_drn_valid[0]),
    .drn_ready   (drn_ready[0]),
    .drn_data    (slice_drn_data[0]),
    .drn_last    (slice_drn_last[0]),
    .drn_parity  (slice_drn_parity[0]),
    .drn_ttag    (slice_drn_ttag[0]),
    .vrd_valid   (slice_vrd_valid[0]),
    .vrd_ready   (vrd_ready[0]),
    .vrd_pass    (slice_vrd_pass[0]),
    .vrd_ttag    (slice_vrd_ttag[0]),
    .vrd_datao   (slice_vrd_datao[0]),
    .idle        (slice_idle[0]),
    .mbist_start (mbist_start[0]),
    .mbist_done  (slice_mbist_done[0]),
    .mbist_fail  (slice_mbist_fail[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[2:0]),
    .scan_out    (slice_scan_out[0])
  );

  rpe_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .in_valid    (in_valid[1]),
    .in_ready    (slice_in_ready[1]),
    .in_data     (in_data[1]),
    .in_keep     (in_keep[1]),
    .in_last     (in_last[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_data    (cfg_data[1]),
    .drn_valid   (slice_drn_valid[1]),
    .drn_ready   (drn_ready[1]),
    .drn_data    (slice_drn_data[1]),
    .drn_last    (slice_drn_last[1]),
    .drn_parity  (slice_drn_parity[1]),
    .drn_ttag    (slice_drn_ttag[1]),
    .vrd_valid   (slice_vrd_valid[1]),
    .vrd_ready   (vrd_ready[1]),
    .vrd_pass    (slice_vrd_pass[1]),
    .vrd_ttag    (slice_vrd_ttag[1]),
    .vrd_datao   (slice_vrd_datao[1]),
    .idle        (slice_idle[1]),
    .mbist_start (mbist_start[1]),
    .mbist_done  (slice_mbist_done[1]),
    .mbist_fail  (slice_mbist_fail[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:3]),
    .scan_out    (slice_scan_out[1])
  );

  rpe_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .in_valid    (in_valid[2]),
    .in_ready    (slice_in_ready[2]),
    .in_data     (in_data[2]),
    .in_keep     (in_keep[2]),
    .in_last     (in_last[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_data    (cfg_data[2]),
    .drn_valid   (slice_drn_valid[2]),
    .drn_ready   (drn_ready[2]),
    .drn_data    (slice_drn_data[2]),
    .drn_last    (slice_drn_last[2]),
    .drn_parity  (slice_drn_parity[2]),
    .drn_ttag    (slice_drn_ttag[2]),
    .vrd_valid   (slice_vrd_valid[2]),
    .vrd_ready   (vrd_ready[2]),
    .vrd_pass    (slice_vrd_pass[2]),
    .vrd_ttag    (slice_vrd_ttag[2]),
    .vrd_datao   (slice_vrd_datao[2]),
    .idle        (slice_idle[2]),
    .mbist_start (mbist_start[2]),
    .mbist_done  (slice_mbist_done[2]),
    .mbist_fail  (slice_mbist_fail[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[8:6]),
    .scan_out    (slice_scan_out[2])
  );

  rpe_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .in_valid    (in_valid[3]),
    .in_ready    (slice_in_ready[3]),
    .in_data     (in_data[3]),
    .in_keep     (in_keep[3]),
    .in_last     (in_last[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_data    (cfg_data[0]),
    .drn_valid   (slice_drn_valid[3]),
    .drn_ready   (drn_ready[3]),
    .drn_data    (slice_drn_data[3]),
    .drn_last    (slice_drn_last[3]),
    .drn_parity  (slice_drn_parity[3]),
    .drn_ttag    (slice_drn_ttag[3]),
    .vrd_valid   (slice_vrd_valid[3]),
    .vrd_ready   (vrd_ready[3]),
    .vrd_pass    (slice_vrd_pass[3]),
    .vrd_ttag    (slice_vrd_ttag[3]),
    .vrd_datao   (slice_vrd_datao[3]),
    .idle        (slice_idle[3]),
    .mbist_start (mbist_start[3]),
    .mbist_done  (slice_mbist_done[3]),
    .mbist_fail  (slice_mbist_fail[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[11:9]),
    .scan_out    (slice_scan_out[3])
  );

  rpe_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .in_valid    (in_valid[4]),
    .in_ready    (slice_in_ready[4]),
    .in_data     (in_data[4]),
    .in_keep     (in_keep[4]),
    .in_last     (in_last[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_data    (cfg_data[1]),
    .drn_valid   (slice_drn_valid[4]),
    .drn_ready   (drn_ready[4]),
    .drn_data    (slice_drn_data[4]),
    .drn_last    (slice_drn_last[4]),
    .drn_parity  (slice_drn_parity[4]),
    .drn_ttag    (slice_drn_ttag[4]),
    .vrd_valid   (slice_vrd_valid[4]),
    .vrd_ready   (vrd_ready[4]),
    .vrd_pass    (slice_vrd_pass[4]),
    .vrd_ttag    (slice_vrd_ttag[4]),
    .vrd_datao   (slice_vrd_datao[4]),
    .idle        (slice_idle[4]),
    .mbist_start (mbist_start[4]),
    .mbist_done  (slice_mbist_done[4]),
    .mbist_fail  (slice_mbist_fail[4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[14:12]),
    .scan_out    (slice_scan_out[4])
  );

  rpe_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .in_valid    (in_valid[5]),
    .in_ready    (slice_in_ready[5]),
    .in_data     (in_data[5]),
    .in_keep     (in_keep[5]),
    .in_last     (in_last[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_data    (cfg_data[2]),
    .drn_valid   (slice_drn_valid[5]),
    .drn_ready   (drn_ready[5]),
    .drn_data    (slice_drn_data[5]),
    .drn_last    (slice_drn_last[5]),
    .drn_parity  (slice_drn_parity[5]),
    .drn_ttag    (slice_drn_ttag[5]),
    .vrd_valid   (slice_vrd_valid[5]),
    .vrd_ready   (vrd_ready[5]),
    .vrd_pass    (slice_vrd_pass[5]),
    .vrd_ttag    (slice_vrd_ttag[5]),
    .vrd_datao   (slice_vrd_datao[5]),
    .idle        (slice_idle[5]),
    .mbist_start (mbist_start[5]),
    .mbist_done  (slice_mbist_done[5]),
    .mbist_fail  (slice_mbist_fail[5]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[17:15]),
    .scan_out    (slice_scan_out[5])
  );

  // ==========================================================================
  // Clamps
  // ==========================================================================

  rpe_clamp u_clamp0 (
    .enable           (clamp_enable[0]),
    .slice_in_ready   (slice_in_ready[0]),
    .slice_drn_valid  (slice_drn_valid[0]),
    .slice_drn_data   (slice_drn_data[0]),
    .slice_drn_last   (slice_drn_last[0]),
    .slice_drn_parity (slice_drn_parity[0]),
    .slice_drn_ttag   (slice_drn_ttag[0]),
    .slice_vrd_valid  (slice_vrd_valid[0]),
    .slice_vrd_pass   (slice_vrd_pass[0]),
    .slice_vrd_ttag   (slice_vrd_ttag[0]),
    .slice_vrd_datao  (slice_vrd_datao[0]),
    .slice_idle       (slice_idle[0]),
    .slice_mbist_done (slice_mbist_done[0]),
    .slice_mbist_fail (slice_mbist_fail[0]),
    .slice_scan_out   (slice_scan_out[0]),
    .in_ready         (in_ready[0]),
    .drn_valid        (drn_valid[0]),
    .drn_data         (drn_data[0]),
    .drn_last         (drn_last[0]),
    .drn_parity       (drn_parity[0]),
    .drn_ttag         (drn_ttag[0]),
    .vrd_valid        (vrd_valid[0]),
    .vrd_pass         (vrd_pass[0]),
    .vrd_ttag         (vrd_ttag[0]),
    .vrd_datao        (vrd_datao[0]),
    .idle             (idle[0]),
    .mbist_done       (mbist_done[0]),
    .mbist_fail       (mbist_fail[0]),
    .scan_out         (clamped_scan_out[0])
  );

  rpe_clamp u_clamp1 (
    .enable           (clamp_enable[1]),
    .slice_in_ready   (slice_in_ready[1]),
    .slice_drn_valid  (slice_drn_valid[1]),
    .slice_drn_data   (slice_drn_data[1]),
    .slice_drn_last   (slice_drn_last[1]),
    .slice_drn_parity (slice_drn_parity[1]),
    .slice_drn_ttag   (slice_drn_ttag[1]),
    .slice_vrd_valid  (slice_vrd_valid[1]),
    .slice_vrd_pass   (slice_vrd_pass[1]),
    .slice_vrd_ttag   (slice_vrd_ttag[1]),
    .slice_vrd_datao  (slice_vrd_datao[1]),
    .slice_idle       (slice_idle[1]),
    .slice_mbist_done (slice_mbist_done[1]),
    .slice_mbist_fail (slice_mbist_fail[1]),
    .slice_scan_out   (slice_scan_out[1]),
    .in_ready         (in_ready[1]),
    .drn_valid        (drn_valid[1]),
    .drn_data         (drn_data[1]),
    .drn_last         (drn_last[1]),
    .drn_parity       (drn_parity[1]),
    .drn_ttag         (drn_ttag[1]),
    .vrd_valid        (vrd_valid[1]),
    .vrd_pass         (vrd_pass[1]),
    .vrd_ttag         (vrd_ttag[1]),
    .vrd_datao        (vrd_datao[1]),
    .idle             (idle[1]),
    .mbist_done       (mbist_done[1]),
    .mbist_fail       (mbist_fail[1]),
    .scan_out         (clamped_scan_out[1])
  );

  rpe_clamp u_clamp2 (
    .enable           (clamp_enable[2]),
    .slice_in_ready   (slice_in_ready[2]),
    .slice_drn_valid  (slice_drn_valid[2]),
    .slice_drn_data   (slice_drn_data[2]),
    .slice_drn_last   (slice_drn_last[2]),
    .slice_drn_parity (slice_drn_parity[2]),
    .slice_drn_ttag   (slice_drn_ttag[2]),
    .slice_vrd_valid  (slice_vrd_valid[2]),
    .slice_vrd_pass   (slice_vrd_pass[2]),
    .slice_vrd_ttag   (slice_vrd_ttag[2]),
    .slice_vrd_datao  (slice_vrd_datao[2]),
    .slice_idle       (slice_idle[2]),
    .slice_mbist_done (slice_mbist_done[2]),
    .slice_mbist_fail (slice_mbist_fail[2]),
    .slice_scan_out   (slice_scan_out[2]),
    .in_ready         (in_ready[2]),
    .drn_valid        (drn_valid[2]),
    .drn_data         (drn_data[2]),
    .drn_last         (drn_last[2]),
    .drn_parity       (drn_parity[2]),
    .drn_ttag         (drn_ttag[2]),
    .vrd_valid        (vrd_valid[2]),
    .vrd_pass         (vrd_pass[2]),
    .vrd_ttag         (vrd_ttag[2]),
    .vrd_datao        (vrd_datao[2]),
    .idle             (idle[2]),
    .mbist_done       (mbist_done[2]),
    .mbist_fail       (mbist_fail[2]),
    .scan_out         (clamped_scan_out[2])
  );

  rpe_clamp u_clamp3 (
    .enable           (clamp_enable[0]),
    .slice_in_ready   (slice_in_ready[3]),
    .slice_drn_valid  (slice_drn_valid[3]),
    .slice_drn_data   (slice_drn_data[3]),
    .slice_drn_last   (slice_drn_last[3]),
    .slice_drn_parity (slice_drn_parity[3]),
    .slice_drn_ttag   (slice_drn_ttag[3]),
    .slice_vrd_valid  (slice_vrd_valid[3]),
    .slice_vrd_pass   (slice_vrd_pass[3]),
    .slice_vrd_ttag   (slice_vrd_ttag[3]),
    .slice_vrd_datao  (slice_vrd_datao[3]),
    .slice_idle       (slice_idle[3]),
    .slice_mbist_done (slice_mbist_done[3]),
    .slice_mbist_fail (slice_mbist_fail[3]),
    .slice_scan_out   (slice_scan_out[3]),
    .in_ready         (in_ready[3]),
    .drn_valid        (drn_valid[3]),
    .drn_data         (drn_data[3]),
    .drn_last         (drn_last[3]),
    .drn_parity       (drn_parity[3]),
    .drn_ttag         (drn_ttag[3]),
    .vrd_valid        (vrd_valid[3]),
    .vrd_pass         (vrd_pass[3]),
    .vrd_ttag         (vrd_ttag[3]),
    .vrd_datao        (vrd_datao[3]),
    .idle             (idle[3]),
    .mbist_done       (mbist_done[3]),
    .mbist_fail       (mbist_fail[3]),
    .scan_out         (clamped_scan_out[3])
  );

  rpe_clamp u_clamp4 (
    .enable           (clamp_enable[1]),
    .slice_in_ready   (slice_in_ready[4]),
    .slice_drn_valid  (slice_drn_valid[4]),
    .slice_drn_data   (slice_drn_data[4]),
    .slice_drn_last   (slice_drn_last[4]),
    .slice_drn_parity (slice_drn_parity[4]),
    .slice_drn_ttag   (slice_drn_ttag[4]),
    .slice_vrd_valid  (slice_vrd_valid[4]),
    .slice_vrd_pass   (slice_vrd_pass[4]),
    .slice_vrd_ttag   (slice_vrd_ttag[4]),
    .slice_vrd_datao  (slice_vrd_datao[4]),
    .slice_idle       (slice_idle[4]),
    .slice_mbist_done (slice_mbist_done[4]),
    .slice_mbist_fail (slice_mbist_fail[4]),
    .slice_scan_out   (slice_scan_out[4]),
    .in_ready         (in_ready[4]),
    .drn_valid        (drn_valid[4]),
    .drn_data         (drn_data[4]),
    .drn_last         (drn_last[4]),
    .drn_parity       (drn_parity[4]),
    .drn_ttag         (drn_ttag[4]),
    .vrd_valid        (vrd_valid[4]),
    .vrd_pass         (vrd_pass[4]),
    .vrd_ttag         (vrd_ttag[4]),
    .vrd_datao        (vrd_datao[4]),
    .idle             (idle[4]),
    .mbist_done       (mbist_done[4]),
    .mbist_fail       (mbist_fail[4]),
    .scan_out         (clamped_scan_out[4])
  );

  rpe_clamp u_clamp5 (
    .enable           (clamp_enable[2]),
    .slice_in_ready   (slice_in_ready[5]),
    .slice_drn_valid  (slice_drn_valid[5]),
    .slice_drn_data   (slice_drn_data[5]),
    .slice_drn_last   (slice_drn_last[5]),
    .slice_drn_parity (slice_drn_parity[5]),
    .slice_drn_ttag   (slice_drn_ttag[5]),
    .slice_vrd_valid  (slice_vrd_valid[5]),
    .slice_vrd_pass   (slice_vrd_pass[5]),
    .slice_vrd_ttag   (slice_vrd_ttag[5]),
    .slice_vrd_datao  (slice_vrd_datao[5]),
    .slice_idle       (slice_idle[5]),
    .slice_mbist_done (slice_mbist_done[5]),
    .slice_mbist_fail (slice_mbist_fail[5]),
    .slice_scan_out   (slice_scan_out[5]),
    .in_ready         (in_ready[5]),
    .drn_valid        (drn_valid[5]),
    .drn_data         (drn_data[5]),
    .drn_last         (drn_last[5]),
    .drn_parity       (drn_parity[5]),
    .drn_ttag         (drn_ttag[5]),
    .vrd_valid        (vrd_valid[5]),
    .vrd_pass         (vrd_pass[5]),
    .vrd_ttag         (vrd_ttag[5]),
    .vrd_datao        (vrd_datao[5]),
    .idle             (idle[5]),
    .mbist_done       (mbist_done[5]),
    .mbist_fail       (mbist_fail[5]),
    .scan_out         (clamped_scan_out[5])
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  rpe_egress u_egress (
    .clk           (clk),
    .packer_rst_n  (packer_rst_n),
    .chain_rst_n   (chain_rst_n),
    .output_rst_n  (output_rst_n),
    .verdict_rst_n (verdict_rst_n),
    .status_rst_n  (status_rst_n),
    .scan_en       (scan_en),
    .drn_valid     (drn_valid),
    .drn_ready     (drn_ready),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .drn_parity    (drn_parity),
    .drn_ttag      (drn_ttag),
    .vrd_valid     (vrd_valid),
    .vrd_ready     (vrd_ready),
    .vrd_pass      (vrd_pass),
    .vrd_ttag      (vrd_ttag),
    .vrd_datao     (vrd_datao),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .egr_tdata     (egr_tdata),
    .egr_tlast     (egr_tlast),
    .egr_tid       (egr_tid),
    .egr_tuser     (egr_tuser),
    .egr_sts_valid (egr_sts_valid),
    .egr_sts_pass  (egr_sts_pass),
    .egr_sts_slice (egr_sts_slice),
    .egr_sts_ttag  (egr_sts_ttag),
    .egr_sts_datao (egr_sts_datao)
  );

  // ==========================================================================
  // Test access
  // ==========================================================================

  rpe_tap u_tap (
    .clk         (clk),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_request),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .dest_drops  (dest_drops),
    .clamp_drops (clamp_drops)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[17:0] = clamped_scan_out;
  assign scan_out[31:18] = '0;

endmodule
