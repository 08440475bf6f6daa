// ============================================================================
// rpe_ingress_tb.sv
// Unit test of clamp drops, release credits and beats in flight
// ============================================================================

module rpe_ingress_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clamp = 1'b1;
  logic               ing_tvalid = 1'b0;
  logic [511:0]       ing_tdata = '0;
  logic [63:0]        ing_tkeep = '1;
  logic               ing_tlast = 1'b1;
  logic [2:0]         ing_tdest = '0;
  logic [6:0]         ing_credit;
  logic [5:0]         bus_valid;
  logic [2:0][511:0]  bus_data;
  logic [2:0][5:0]    bus_index;
  logic [2:0]         bus_last;
  logic               config_valid;
  logic [511:0]       config_data;
  logic [7:0]         config_present;
  logic               config_credit = 1'b0;
  logic [5:0]         narrow_credit = '0;
  logic               beats_clear;
  logic [15:0]        dest_drops;
  logic [15:0]        clamp_drops;

  always #0.5 clk = !clk;

  rpe_ingress dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .column_rst_n   ({3{rst_n}}),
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

  // ==========================================================================
  // Monitor, sampled just after each edge
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int taken [6] = '{default: 0};
  int pulses [7] = '{default: 0};
  int config_credit_cycle = -1;
  int first_pulse_cycle = -1;
  int clear_cycle = -1;

  always @(posedge clk) begin
    #0.2;
    cycle++;
    if (rst_n) begin
      for (int s = 0; s < 6; s++) begin
        if (bus_valid[s]) begin
          taken[s]++;
        end
      end
      for (int d = 0; d < 7; d++) begin
        if (ing_credit[d]) begin
          pulses[d]++;
        end
      end
      if (ing_credit[6]) begin
        config_credit_cycle = cycle;
      end
      if (ing_credit[5:0] != '0 && first_pulse_cycle < 0) begin
        first_pulse_cycle = cycle;
      end
      if (beats_clear && clear_cycle < 0) begin
        clear_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Stimulus, changed on the falling edge
  // ==========================================================================

  // A beat set up in cycle n is at the pins in cycle n, so a sender that
  // registers ing_credit can react to a pulse of cycle n only from cycle
  // n + 1 on.

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  task automatic beat(input int dest);
    ing_tvalid = 1'b1;
    ing_tdest = 3'(dest);
    @(negedge clk);
    ing_tvalid = 1'b0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic credit_pulse();
    config_credit = 1'b1;
    @(negedge clk);
    config_credit = 1'b0;
  endtask

  task automatic check_release(input int start [7], input string text);
    for (int s = 0; s < 6; s++) begin
      check(pulses[s] - start[s] == 4,
            $sformatf("%s: slice %0d got %0d credits, expected 4", text, s, pulses[s] - start[s]));
    end
  endtask

  // One beat taken for slice dest holds the path from its input register
  // until five cycles after its credit reaches the west edge, which is one
  // cycle later for the east column.
  task automatic check_in_flight(input int dest, input int arrive_delay);
    int arrive_cycle;
    clear_cycle = -1;
    beat(dest);
    idle(6);
    narrow_credit[dest] = 1'b1;
    @(negedge clk);
    narrow_credit[dest] = 1'b0;
    arrive_cycle = cycle - 1 + arrive_delay;
    check(clear_cycle < 0, $sformatf("slice %0d: path clear while its beat is in flight", dest));
    idle(10);
    check(clear_cycle == arrive_cycle + 5,
          $sformatf("slice %0d: path clear in cycle %0d, credit at the west edge in cycle %0d", dest, clear_cycle,
                    arrive_cycle));
    check(beats_clear === 1'b1, "path not clear after the credit");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int old_beats;
  int drops_before;
  int pulses_before [7];

  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(6);

    // Two configuration credits after reset and none for the clamped slices
    check(pulses[6] == 2, $sformatf("%0d configuration credits after reset", pulses[6]));
    check(pulses[0] + pulses[1] + pulses[2] + pulses[3] + pulses[4] + pulses[5] == 0, "slice credit while clamped");

    // Beats to clamped slices are dropped and counted, beats to 6 counted apart
    beat(2);
    beat(5);
    beat(6);
    beat(0);
    idle(6);
    check(clamp_drops == 16'd3, $sformatf("clamp drops %0d, expected 3", clamp_drops));
    check(dest_drops == 16'd1, $sformatf("destination drops %0d, expected 1", dest_drops));
    check(taken.sum() == 0, "beat for a clamped slice reached the column bus");

    // Power-up: released, then beats sent on old credits until the release's
    // configuration credit is at the pins, all dropped; the pulses follow that
    // credit, and a beat sent in the cycle after the first pulse is taken.
    pulses_before = pulses;
    drops_before = int'(clamp_drops);
    config_credit_cycle = -1;
    first_pulse_cycle = -1;
    clamp = 1'b0;
    old_beats = 0;
    fork
      begin
        idle(8);
        credit_pulse();
      end
      begin
        while (config_credit_cycle < 0 || config_credit_cycle == cycle) begin
          ing_tvalid = 1'b1;
          ing_tdest = 3'(old_beats % 6);
          old_beats++;
          @(negedge clk);
        end
        ing_tvalid = 1'b0;
      end
    join
    while (first_pulse_cycle < 0 || first_pulse_cycle == cycle) begin
      @(negedge clk);
    end
    beat(4);
    idle(12);
    check(first_pulse_cycle > config_credit_cycle,
          $sformatf("release credit in cycle %0d, configuration credit in cycle %0d", first_pulse_cycle,
                    config_credit_cycle));
    check_release(pulses_before, "power-up");
    check(int'(clamp_drops) - drops_before == old_beats,
          $sformatf("%0d beats dropped, %0d sent before the configuration credit", int'(clamp_drops) - drops_before,
                    old_beats));
    check(taken[4] == 1 && taken.sum() == 1, $sformatf("%0d beats taken, expected one for slice 4", taken.sum()));
    narrow_credit[4] = 1'b1;
    @(negedge clk);
    narrow_credit[4] = 1'b0;
    idle(8);
    check(beats_clear === 1'b1, "path not clear with nothing in flight");

    // A beat in the input register holds the path, and each beat holds it
    // until its credit has been back for a while
    ing_tvalid = 1'b1;
    ing_tdest = 3'd3;
    @(posedge clk);
    #0.2;
    check(beats_clear === 1'b0, "path clear with a beat in the input register");
    @(negedge clk);
    ing_tvalid = 1'b0;
    narrow_credit[3] = 1'b1;
    idle(1);
    narrow_credit[3] = 1'b0;
    idle(8);
    check_in_flight(0, 0);
    check_in_flight(4, 0);
    check_in_flight(2, 1);

    // Slice credits pass straight through while released
    pulses_before = pulses;
    narrow_credit = 6'b101010;
    @(negedge clk);
    narrow_credit = '0;
    idle(4);
    check(pulses[1] - pulses_before[1] == 1 && pulses[5] - pulses_before[5] == 1 && pulses[0] == pulses_before[0],
          "narrow credits not returned");
    idle(6);

    // Clamp applied and released in one beat: the pulses still follow the
    // beat's configuration credit.
    clamp = 1'b1;
    idle(3);
    clamp = 1'b0;
    pulses_before = pulses;
    idle(10);
    check(pulses[0] == pulses_before[0], "release credit before the configuration credit");
    config_credit_cycle = -1;
    first_pulse_cycle = -1;
    credit_pulse();
    idle(10);
    check(first_pulse_cycle > config_credit_cycle, "release credit not after the configuration credit");
    check_release(pulses_before, "one-beat clamp and release");

    // Released and clamped again in one beat: no release credits
    clamp = 1'b1;
    idle(4);
    clamp = 1'b0;
    idle(3);
    clamp = 1'b1;
    pulses_before = pulses;
    idle(4);
    credit_pulse();
    idle(12);
    check(pulses[2] == pulses_before[2], "release credits although the clamp was applied again");
    drops_before = int'(clamp_drops);
    beat(2);
    idle(6);
    check(taken[2] == 1 && clamp_drops == 16'(drops_before + 1), "beat taken while the clamp is applied");

    if (errors == 0) begin
      $display("PASS rpe_ingress_tb");
    end else begin
      $display("FAIL rpe_ingress_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("FAIL rpe_ingress_tb (timeout)");
    $finish;
  end

endmodule
