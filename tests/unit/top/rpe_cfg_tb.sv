// ============================================================================
// rpe_cfg_tb.sv
// Unit test of command execution and POWER sequencing
// ============================================================================

module rpe_cfg_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_mode = 1'b0;
  logic               config_valid = 1'b0;
  logic [511:0]       config_data = '0;
  logic [7:0]         config_present = '0;
  logic               config_credit;
  logic [5:0]         slice_idle = '1;
  logic               beats_clear = 1'b1;
  logic [5:0]         cfg_valid;
  logic [2:0][7:0]    cfg_addr;
  logic [2:0][31:0]   cfg_data;
  logic               clamp;
  logic [2:0]         clamp_enable;
  logic [5:0]         slice_rst_n;

  always #0.5 clk = !clk;

  rpe_cfg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .config_valid   (config_valid),
    .config_data    (config_data),
    .config_present (config_present),
    .config_credit  (config_credit),
    .slice_idle     (slice_idle),
    .beats_clear    (beats_clear),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .clamp          (clamp),
    .clamp_enable   (clamp_enable),
    .slice_rst_n    (slice_rst_n)
  );

  // ==========================================================================
  // Monitor, sampled just after each edge
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int credits = 0;
  int last_credit_cycle = -1;
  int last_write_cycle = -1;
  int reset_rise_cycle = -1;
  int reset_fall_cycle = -1;
  int clamp_fall_cycle = -1;
  int clamp_rise_cycle = -1;
  logic [39:0] write_log [6][16];
  int          write_count [6] = '{default: 0};
  logic [5:0] slice_rst_n_q = '0;
  logic [2:0] clamp_enable_q = '1;

  always @(posedge clk) begin
    #0.2;
    cycle++;
    for (int s = 0; s < 6; s++) begin
      if (cfg_valid[s]) begin
        write_log[s][write_count[s] % 16] = {cfg_addr[s % 3], cfg_data[s % 3]};
        write_count[s]++;
        last_write_cycle = cycle;
      end
    end
    if (config_credit) begin
      credits++;
      last_credit_cycle = cycle;
    end
    if (slice_rst_n[2] && !slice_rst_n_q[2]) begin
      reset_rise_cycle = cycle;
    end
    if (!slice_rst_n[2] && slice_rst_n_q[2]) begin
      reset_fall_cycle = cycle;
    end
    if (!clamp_enable[2] && clamp_enable_q[2] && !scan_mode) begin
      clamp_fall_cycle = cycle;
    end
    if (clamp_enable[2] && !clamp_enable_q[2] && !scan_mode) begin
      clamp_rise_cycle = cycle;
    end
    if (rst_n && !scan_mode && ((~clamp_enable) & ~slice_rst_n[2:0]) != 3'b000) begin
      $display("ERROR clamp released while a slice is in reset");
      errors++;
    end
    slice_rst_n_q = slice_rst_n;
    clamp_enable_q = clamp_enable;
  end

  // ==========================================================================
  // Beat builder
  // ==========================================================================

  logic [511:0] beat;
  logic [7:0]   present;

  function automatic logic [63:0] command(input logic [2:0] target,
                                          input logic [7:0] addr,
                                          input logic [31:0] data);
    return {1'b1, 4'd0, target, 8'd0, addr, 8'd0, data};
  endfunction

  task automatic clear_beat();
    beat = '0;
    present = '1;
  endtask

  task automatic send_beat();
    @(negedge clk);
    config_valid = 1'b1;
    config_data = beat;
    config_present = present;
    @(negedge clk);
    config_valid = 1'b0;
  endtask

  task automatic wait_credit(input int count, input int limit);
    int start;
    start = cycle;
    while (credits < count && cycle - start < limit) begin
      @(negedge clk);
    end
    if (credits < count) begin
      $display("ERROR credit %0d did not return within %0d cycles", count, limit);
      errors++;
    end
  endtask

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Reset state
    check(clamp === 1'b1, "clamp not set after reset");
    check(clamp_enable === 3'b111, "clamp enable not set after reset");
    check(slice_rst_n === 6'd0, "slices not in reset after reset");
    scan_mode = 1'b1;
    #0.1;
    check(clamp_enable === 3'b000, "scan_mode does not release the clamp enable");
    @(negedge clk);
    scan_mode = 1'b0;
    check(clamp === 1'b1, "scan_mode changed the POWER register");

    // Slice writes: one slice, a skipped command, all slices, a command that
    // is not wholly kept
    clear_beat();
    beat[0 +: 64] = command(3'd2, 8'h10, 32'h8003_1234);
    beat[64 +: 64] = command(3'd4, 8'h01, 32'h0000_0102) & ~(64'd1 << 63);
    beat[128 +: 64] = command(3'd6, 8'h03, 32'h0000_2211);
    beat[448 +: 64] = command(3'd0, 8'h05, 32'h0000_5555);
    present = 8'b0111_1111;
    send_beat();
    wait_credit(1, 40);
    check(write_count[2] == 2, "slice 2 did not get two writes");
    check(write_count[4] == 1, "slice 4 did not get one write");
    check(write_count[0] == 1, "slice 0 got a write of a partial command");
    if (write_count[2] == 2) begin
      check(write_log[2][0] == {8'h10, 32'h8003_1234}, "slice 2 first write wrong");
      check(write_log[2][1] == {8'h03, 32'h0000_2211}, "slice 2 second write wrong");
    end
    // Writes reach the east column three cycles after the west, and take
    // effect there within four more.
    check(last_credit_cycle - last_write_cycle >= 4, "credit returned before the last write took effect");

    // Power-up: POWER = 0x1 clears slice reset, POWER = 0x0 releases the clamp
    clear_beat();
    beat[0 +: 64] = command(3'd7, 8'h00, 32'h1);
    beat[64 +: 64] = command(3'd7, 8'h00, 32'h0);
    send_beat();
    wait_credit(2, 200);
    check(slice_rst_n === 6'h3F, "slices still in reset after power-up");
    check(clamp === 1'b0, "clamp still set after power-up");
    check(clamp_fall_cycle - reset_rise_cycle == 64,
          $sformatf("clamp released %0d cycles after slice reset, expected 64",
                    clamp_fall_cycle - reset_rise_cycle));
    check(last_credit_cycle > clamp_fall_cycle, "credit returned before the clamp release");

    // Power-down waits for idle slices and no beat on its way to a slice
    slice_idle[3] = 1'b0;
    beats_clear = 1'b0;
    clear_beat();
    beat[0 +: 64] = command(3'd7, 8'h00, 32'h3);
    beat[64 +: 64] = command(3'd1, 8'h22, 32'h77);
    send_beat();
    repeat (30) @(negedge clk);
    check(clamp === 1'b0, "clamp applied while a slice is busy");
    check(write_count[1] == 1, "command behind a waiting POWER write ran");
    check(credits == 2, "credit returned while the POWER write waits");
    slice_idle[3] = 1'b1;
    repeat (10) @(negedge clk);
    check(clamp === 1'b0, "clamp applied while a beat is on its way to a slice");
    beats_clear = 1'b1;
    wait_credit(3, 40);
    check(clamp === 1'b1, "clamp not applied");
    check(slice_rst_n === 6'd0, "slice reset not set");
    check(reset_fall_cycle > clamp_rise_cycle, "slice reset set before the clamp");
    check(write_count[1] == 2, "command behind the POWER write lost");

    // Slice reset is held at least 16 cycles, then 64 before the release
    clear_beat();
    beat[0 +: 64] = command(3'd7, 8'h00, 32'h0);
    send_beat();
    wait_credit(4, 200);
    check(reset_rise_cycle - reset_fall_cycle >= 16,
          $sformatf("slice reset held %0d cycles", reset_rise_cycle - reset_fall_cycle));
    check(clamp_fall_cycle - reset_rise_cycle == 64, "release not 64 cycles after slice reset");

    // With the clamp released, SLICE_RESET = 1 is ignored
    clear_beat();
    beat[0 +: 64] = command(3'd7, 8'h00, 32'h2);
    send_beat();
    wait_credit(5, 40);
    check(slice_rst_n === 6'h3F, "slice reset set without the clamp");

    // Two beats in flight use both buffers, and credits return in order
    clear_beat();
    beat[0 +: 64] = command(3'd5, 8'h11, 32'hA);
    send_beat();
    clear_beat();
    beat[0 +: 64] = command(3'd5, 8'h12, 32'hB);
    send_beat();
    wait_credit(7, 60);
    check(write_count[5] == 3, "slice 5 writes lost");
    if (write_count[5] == 3) begin
      check(write_log[5][1] == {8'h11, 32'hA} && write_log[5][2] == {8'h12, 32'hB}, "slice 5 writes out of order");
    end

    repeat (10) @(negedge clk);
    check(credits == 7, $sformatf("%0d credits, expected 7", credits));
    if (errors == 0) begin
      $display("PASS rpe_cfg_tb");
    end else begin
      $display("FAIL rpe_cfg_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL rpe_cfg_tb watchdog");
    $finish;
  end

endmodule
