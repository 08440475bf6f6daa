// ============================================================================
// rpe_egress_tb.sv
// Unit test of the packers, merge chains and verdict merge
// ============================================================================

module rpe_egress_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [5:0]        drn_valid = '0;
  logic [5:0]        drn_ready;
  logic [5:0][127:0] drn_data = '0;
  logic [5:0]        drn_last = '0;
  logic [5:0]        drn_parity = '0;
  logic [5:0][15:0]  drn_ttag = '0;
  logic [5:0]        vrd_valid = '0;
  logic [5:0]        vrd_ready;
  logic [5:0]        vrd_pass = '0;
  logic [5:0][15:0]  vrd_ttag = '0;
  logic [5:0][15:0]  vrd_datao = '0;
  logic              egr_tvalid;
  logic              egr_tready = 1'b0;
  logic [511:0]      egr_tdata;
  logic              egr_tlast;
  logic [2:0]        egr_tid;
  logic [16:0]       egr_tuser;
  logic              egr_sts_valid;
  logic              egr_sts_pass;
  logic [2:0]        egr_sts_slice;
  logic [15:0]       egr_sts_ttag;
  logic [15:0]       egr_sts_datao;

  always #0.5 clk = !clk;

  rpe_egress dut (
    .clk           (clk),
    .packer_rst_n  ({6{rst_n}}),
    .chain_rst_n   ({3{rst_n}}),
    .output_rst_n  (rst_n),
    .verdict_rst_n ({6{rst_n}}),
    .status_rst_n  ({3{rst_n}}),
    .scan_en       (1'b0),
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

  int errors = 0;
  int cycle = 0;

  task automatic check(input logic condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  // ==========================================================================
  // Slice senders
  // ==========================================================================

  // Each slice drains strips of 256 words, P then Q in turn. A word is
  // presented whenever the advance stop allows: ready at the pin in this
  // cycle or in one of the two before it.
  int   words_to_send [6] = '{default: 0};
  int   words_sent [6] = '{default: 0};
  int   verdicts_to_send [6] = '{default: 0};
  int   verdicts_sent [6] = '{default: 0};
  int   verdict_gap = 0;
  logic [5:0] drn_ready_1 = '0;
  logic [5:0] drn_ready_2 = '0;
  logic [5:0] vrd_ready_1 = '0;
  logic [5:0] vrd_ready_2 = '0;

  function automatic logic [127:0] word_value(input int slice, input int index);
    return {32'(slice), 32'(index), 32'(index * 7 + slice), 32'hC0DE_0000 | 32'(index)};
  endfunction

  always @(negedge clk) begin
    for (int s = 0; s < 6; s++) begin
      logic allowed;
      allowed = drn_ready[s] || drn_ready_1[s] || drn_ready_2[s];
      if (rst_n && allowed && words_sent[s] < words_to_send[s]) begin
        drn_valid[s] = 1'b1;
        drn_data[s] = word_value(s, words_sent[s]);
        drn_last[s] = (words_sent[s] % 256) == 255;
        drn_parity[s] = ((words_sent[s] / 256) % 2) == 1;
        drn_ttag[s] = 16'(16'hA000 + s * 16 + (words_sent[s] / 512));
        words_sent[s]++;
      end else begin
        drn_valid[s] = 1'b0;
        drn_data[s] = 'x;
      end

      allowed = vrd_ready[s] || vrd_ready_1[s] || vrd_ready_2[s];
      if (rst_n && allowed && verdicts_sent[s] < verdicts_to_send[s]
          && ($urandom_range(0, verdict_gap) == 0)) begin
        vrd_valid[s] = 1'b1;
        vrd_pass[s] = verdicts_sent[s][0];
        vrd_ttag[s] = 16'(s);
        vrd_datao[s] = 16'(verdicts_sent[s]);
        verdicts_sent[s]++;
      end else begin
        vrd_valid[s] = 1'b0;
      end
    end
    drn_ready_2 = drn_ready_1;
    drn_ready_1 = drn_ready;
    vrd_ready_2 = vrd_ready_1;
    vrd_ready_1 = vrd_ready;
  end

  // ==========================================================================
  // Egress checker, sampled just after each edge
  // ==========================================================================

  int   beats_seen [6] = '{default: 0};
  int   verdicts_seen [6] = '{default: 0};
  int   window_beats [6] = '{default: 0};
  int   beats_total = 0;
  logic stall_random = 1'b0;
  logic held_valid = 1'b0;
  logic [511:0] held_data;

  always @(posedge clk) begin
    #0.2;
    cycle++;
    if (stall_random) begin
      egr_tready = 1'($urandom_range(0, 2) != 0);
    end
    if (rst_n && held_valid) begin
      check(egr_tvalid && egr_tdata == held_data, "beat changed while stalled");
    end
    held_valid = egr_tvalid && !egr_tready;
    held_data = egr_tdata;
    if (rst_n && egr_tvalid && egr_tready) begin
      int s;
      int beat;
      logic [511:0] expected;
      s = egr_tid;
      beat = beats_seen[s];
      for (int w = 0; w < 4; w++) begin
        expected[128 * w +: 128] = word_value(s, 4 * beat + w);
      end
      check(egr_tdata == expected, $sformatf("slice %0d beat %0d data", s, beat));
      check(egr_tlast == ((beat % 64) == 63), $sformatf("slice %0d beat %0d tlast", s, beat));
      check(egr_tuser == {1'((beat / 64) % 2), 16'(16'hA000 + s * 16 + beat / 128)},
            $sformatf("slice %0d beat %0d tuser %h", s, beat, egr_tuser));
      beats_seen[s]++;
      window_beats[s]++;
      beats_total++;
    end
    if (rst_n && egr_sts_valid) begin
      int s;
      s = egr_sts_slice;
      check(egr_sts_ttag == 16'(s), "verdict ttag");
      check(egr_sts_datao == 16'(verdicts_seen[s]), $sformatf("slice %0d verdict %0d out of order", s, verdicts_seen[s]));
      check(egr_sts_pass == verdicts_seen[s][0], "verdict pass");
      verdicts_seen[s]++;
    end
  end

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (cycle - start < limit) begin
      int pending;
      pending = 0;
      for (int s = 0; s < 6; s++) begin
        pending += (words_to_send[s] / 4 - beats_seen[s]) + (verdicts_to_send[s] - verdicts_seen[s]);
      end
      if (pending == 0) begin
        break;
      end
      @(negedge clk);
    end
    for (int s = 0; s < 6; s++) begin
      check(beats_seen[s] == words_to_send[s] / 4,
            $sformatf("slice %0d: %0d beats of %0d", s, beats_seen[s], words_to_send[s] / 4));
      check(verdicts_seen[s] == verdicts_to_send[s],
            $sformatf("slice %0d: %0d verdicts of %0d", s, verdicts_seen[s], verdicts_to_send[s]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int start_cycle;
  int rate_permille;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    egr_tready = 1'b1;
    repeat (4) @(negedge clk);

    // One slice alone keeps a word per cycle: two strips of 256 words
    start_cycle = cycle;
    words_to_send[2] += 512;
    wait_drained(2000);
    rate_permille = 512 * 1000 / (cycle - start_cycle);
    $display("slice 2 alone: 512 words in %0d cycles", cycle - start_cycle);
    check(rate_permille >= 940, "single slice below 0.94 words per cycle");

    // All six at once share the egress in turn
    window_beats = '{default: 0};
    for (int s = 0; s < 6; s++) begin
      words_to_send[s] += 1024;
    end
    start_cycle = cycle;
    repeat (600) @(negedge clk);
    for (int s = 0; s < 6; s++) begin
      $display("slice %0d: %0d beats in 600 cycles", s, window_beats[s]);
      check(window_beats[s] >= 90 && window_beats[s] <= 110, "unfair share");
    end
    wait_drained(4000);

    // Random back-pressure and verdicts from every slice
    stall_random = 1'b1;
    verdict_gap = 3;
    for (int s = 0; s < 6; s++) begin
      words_to_send[s] += 512 * (1 + s % 2);
      verdicts_to_send[s] += 40 + 10 * s;
    end
    wait_drained(20000);

    // Verdicts in bursts from all slices at once
    stall_random = 1'b0;
    egr_tready = 1'b1;
    verdict_gap = 0;
    for (int s = 0; s < 6; s++) begin
      verdicts_to_send[s] += 100;
    end
    wait_drained(5000);

    if (errors == 0) begin
      $display("PASS rpe_egress_tb (%0d beats)", beats_total);
    end else begin
      $display("FAIL rpe_egress_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL rpe_egress_tb watchdog");
    $finish;
  end

endmodule
