// ============================================================================
// rpe_narrow_tb.sv
// Unit test of the narrow: sub-beats, advance stop, credits
// ============================================================================

module rpe_narrow_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bus_valid = 1'b0;
  logic [511:0] bus_data = '0;
  logic [5:0]   bus_index = '0;
  logic         bus_last = 1'b0;
  logic         in_valid;
  logic         in_ready = 1'b0;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         credit;

  always #0.5 clk = !clk;

  rpe_narrow dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_rst_n   ({4{rst_n}}),
    .scan_en       (1'b0),
    .bus_valid     (bus_valid),
    .bus_data      (bus_data),
    .bus_index     (bus_index),
    .bus_last      (bus_last),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .credit        (credit),
    .mbist_request (1'b0),
    .slice_idle    (1'b1),
    .mbist_start   ()
  );

  // ==========================================================================
  // Expected sub-beats
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
  } sub_beat_t;

  sub_beat_t expected [$];
  int        errors = 0;
  int        credits = 0;
  int        received = 0;

  function automatic logic [511:0] pattern(input int beat);
    logic [511:0] value;
    for (int b = 0; b < 64; b++) begin
      value[8 * b +: 8] = 8'(beat * 64 + b + 1);
    end
    return value;
  endfunction

  task automatic send(input int beat, input int bytes, input logic last);
    logic [511:0] value;
    value = pattern(beat);
    bus_valid = 1'b1;
    bus_data = value;
    bus_index = 6'(bytes - 1);
    bus_last = last;
    for (int s = 0; s * 16 < bytes; s++) begin
      sub_beat_t item;
      item.data = value[128 * s +: 128];
      item.keep = ((bytes - 16 * s) >= 16) ? 16'hFFFF : 16'((1 << (bytes - 16 * s)) - 1);
      item.last = last && ((s + 1) * 16 >= bytes);
      expected.push_back(item);
    end
    @(negedge clk);
    bus_valid = 1'b0;
  endtask

  // Slice side, sampled just after each edge. Ready falls at the pin in
  // cycle r, sub-beats in r and r + 1 are legal, none later until ready is
  // high again.
  int ready_low_cycles = 0;

  always @(posedge clk) begin
    #0.2;
    if (rst_n) begin
      if (in_valid) begin
        sub_beat_t item;
        if (ready_low_cycles >= 2) begin
          $display("ERROR sub-beat %0d cycles after ready fell", ready_low_cycles);
          errors++;
        end
        if (expected.size() == 0) begin
          $display("ERROR unexpected sub-beat");
          errors++;
        end else begin
          item = expected.pop_front();
          if (item.data !== in_data || item.keep !== in_keep || item.last !== in_last) begin
            $display("ERROR sub-beat %0d: data %h keep %h last %b, expected %h %h %b",
                     received, in_data, in_keep, in_last, item.data, item.keep, item.last);
            errors++;
          end
        end
        received++;
      end
      if (credit) begin
        credits++;
      end
      ready_low_cycles <= in_ready ? 0 : ready_low_cycles + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Stimulus changes on the falling edge, away from the gated clocks.

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    in_ready = 1'b1;
    repeat (2) @(negedge clk);

    // Full beats, then short last beats of every length class
    send(0, 64, 1'b0);
    send(1, 64, 1'b0);
    send(2, 36, 1'b1);
    send(3, 1, 1'b1);
    repeat (20) @(negedge clk);
    send(4, 17, 1'b1);
    send(5, 48, 1'b1);
    send(6, 49, 1'b0);
    send(7, 16, 1'b1);
    repeat (30) @(negedge clk);

    // Advance stop: ready low for a while with four beats buffered
    in_ready = 1'b0;
    send(8, 64, 1'b0);
    send(9, 64, 1'b0);
    send(10, 64, 1'b0);
    send(11, 40, 1'b1);
    repeat (10) @(negedge clk);
    if (credits != 8) begin
      $display("ERROR %0d credits returned while ready is low, expected 8", credits);
      errors++;
    end
    in_ready = 1'b1;
    repeat (3) @(negedge clk);
    in_ready = 1'b0;
    repeat (5) @(negedge clk);
    in_ready = 1'b1;
    repeat (30) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d sub-beats not delivered", expected.size());
      errors++;
    end
    if (credits != 12) begin
      $display("ERROR %0d credits returned, expected 12", credits);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rpe_narrow_tb (%0d sub-beats)", received);
    end else begin
      $display("FAIL rpe_narrow_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
