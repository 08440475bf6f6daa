// ============================================================================
// fourstate_tb.sv
// Four-state testbench of the top with switched slices
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SLICES        = 6;
  localparam int DEST_DROP     = 6;
  localparam int DEST_CONFIG   = 7;
  localparam int CREDIT_CONFIG = 6;
  localparam int TARGET_ALL    = 6;
  localparam int TARGET_TOP    = 7;
  localparam int SLICE_CREDITS = 4;
  localparam int QUEUE_DEPTH   = 1024;
  localparam int WORDS         = 256;
  localparam int MAX_VERDICTS  = 16;

  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_DROP_COUNT = 4'b1010;

  // Rising clk edges after rst_n falls: the control outputs are quiet from
  // the fifth, and every clk register is cleared by the eighth, the minimum
  // length of rst_n.
  localparam int RESET_ENTRY_EDGES = 5;
  localparam int RESET_MIN_EDGES   = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         ing_tvalid    = 1'b0;
  logic [511:0] ing_tdata     = '0;
  logic [63:0]  ing_tkeep     = '0;
  logic         ing_tlast     = 1'b0;
  logic [2:0]   ing_tdest     = '0;
  wire  [6:0]   ing_credit;
  wire          egr_tvalid;
  logic         egr_tready    = 1'b0;
  wire  [511:0] egr_tdata;
  wire          egr_tlast;
  wire  [2:0]   egr_tid;
  wire  [16:0]  egr_tuser;
  wire          egr_sts_valid;
  wire          egr_sts_pass;
  wire  [2:0]   egr_sts_slice;
  wire  [15:0]  egr_sts_ttag;
  wire  [15:0]  egr_sts_datao;
  logic         tck           = 1'b0;
  logic         trst_n;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  wire          tdo;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [31:0]  scan_in       = '0;
  wire  [31:0]  scan_out;

  // VDD_EC, read by every slice stand-in
  logic         vdd_ec        = 1'b0;

  rpe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_tvalid    (ing_tvalid),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tdest     (ing_tdest),
    .ing_credit    (ing_credit),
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
    .egr_sts_datao (egr_sts_datao),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // A bad input for the bench's own test, named by the define
`ifdef FOURSTATE_CASE
  `include `FOURSTATE_CASE
`endif

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // The acceptance run checks every top output, the control run the control
  // outputs alone.
  string       run_name;
  bit          check_all       = 1'b1;
  longint      run_limit       = 60000;
  longint      cycle           = 0;
  int          errors          = 0;
  int unsigned random_state    = 32'h2545_F491;

  // Unknown-value checks
  bit          checking        = 1'b0;
  bit          checking_data   = 1'b0;
  int          rst_low_edges   = 0;
  longint      checked_samples = 0;
  longint      off_samples     = 0;
  logic [15:0] reported        = '0;
  longint      unknown_count [0:15];
  longint      unknown_last  [0:15];
  string       output_name   [0:15];

  // Totals
  int          power_cycles    = 0;
  int          verdicts_seen   = 0;
  int          egress_beats    = 0;
  int          config_sent     = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %0s", cycle, message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  task automatic step(input string message);
    $display("STEP cycle %0d: %0s", cycle, message);
    $fflush();
  endtask

  task automatic finish_run();
    $display("SUMMARY run %0s: %0d cycles, %0d checked samples, %0d with every slice output unknown, %0d power-ups, %0d verdicts, %0d egress beats",
             run_name, cycle, checked_samples, off_samples, power_cycles, verdicts_seen, egress_beats);
    for (int i = 0; i < 16; i++) begin
      if (unknown_count[i] != 0) begin
        $display("NOTE %0s unknown in %0d samples, the last in cycle %0d", output_name[i], unknown_count[i],
                 unknown_last[i]);
      end
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS %0s", run_name);
      $finish;
    end else begin
      $display("FOURSTATE FAIL %0s: %0d errors", run_name, errors);
      $fatal(1, "fourstate_tb: %0d errors", errors);
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 clk = !clk;

  // TCK is offset from clk, so no TAP edge meets a clk edge.
  initial begin
    #3.3;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > run_limit) begin
      fail("time-out");
      finish_run();
    end
  end

  // ==========================================================================
  // Unknown values at the top outputs
  // ==========================================================================

  // Outputs are sampled in the middle of each cycle, the control outputs
  // from the fifth rising edge after rst_n first falls and the others from
  // the eighth, to the end of the run.

  task automatic check_known(input int index, input bit control, input bit unknown,
                             input string name);
    if ((control || (check_all && checking_data)) && unknown) begin
      if (!reported[index]) begin
        fail($sformatf("unknown %0s", name));
      end
      reported[index] = 1'b1;
      output_name[index] = name;
      unknown_count[index] = unknown_count[index] + 1;
      unknown_last[index] = cycle;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_samples = checked_samples + 1;
      check_known(0,  1'b1, ^ing_credit === 1'bx,    "ing_credit");
      check_known(1,  1'b1, ^egr_tvalid === 1'bx,    "egr_tvalid");
      check_known(2,  1'b1, ^egr_tlast === 1'bx,     "egr_tlast");
      check_known(3,  1'b1, ^egr_sts_valid === 1'bx, "egr_sts_valid");
      check_known(4,  1'b1, ^tdo === 1'bx,           "tdo");
      check_known(5,  1'b0, ^egr_tdata === 1'bx,     "egr_tdata");
      check_known(6,  1'b0, ^egr_tid === 1'bx,       "egr_tid");
      check_known(7,  1'b0, ^egr_tuser === 1'bx,     "egr_tuser");
      check_known(8,  1'b0, ^egr_sts_pass === 1'bx,  "egr_sts_pass");
      check_known(9,  1'b0, ^egr_sts_slice === 1'bx, "egr_sts_slice");
      check_known(10, 1'b0, ^egr_sts_ttag === 1'bx,  "egr_sts_ttag");
      check_known(11, 1'b0, ^egr_sts_datao === 1'bx, "egr_sts_datao");
      check_known(12, 1'b0, ^scan_out === 1'bx,      "scan_out");
    end
  end

  // Every output of every slice is unknown while VDD_EC is off.
  `define SLICE_PINS(inst) {inst.in_ready, inst.drn_valid, inst.drn_data, inst.drn_last, inst.drn_parity, \
                            inst.drn_ttag, inst.vrd_valid, inst.vrd_pass, inst.vrd_ttag, inst.vrd_datao, \
                            inst.idle, inst.mbist_done, inst.mbist_fail, inst.scan_out}

  function automatic bit all_unknown(input logic [196:0] pins);
    for (int i = 0; i < 197; i++) begin
      if (pins[i] !== 1'bx) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    if (vdd_ec === 1'b0) begin
      if (all_unknown(`SLICE_PINS(dut.u_slice0)) && all_unknown(`SLICE_PINS(dut.u_slice1))
          && all_unknown(`SLICE_PINS(dut.u_slice2)) && all_unknown(`SLICE_PINS(dut.u_slice3))
          && all_unknown(`SLICE_PINS(dut.u_slice4)) && all_unknown(`SLICE_PINS(dut.u_slice5))) begin
        off_samples = off_samples + 1;
      end else begin
        fail("known slice output while VDD_EC is off");
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      rst_low_edges = rst_low_edges + 1;
      if (rst_low_edges == RESET_ENTRY_EDGES) begin
        checking = 1'b1;
      end
      if (rst_low_edges == RESET_MIN_EDGES) begin
        checking_data = 1'b1;
      end
    end else begin
      rst_low_edges = 0;
    end
  end

  initial begin
    for (int i = 0; i < 16; i++) begin
      unknown_count[i] = 0;
      unknown_last[i] = 0;
    end
  end

  // ==========================================================================
  // GF(2^8) and CRC32C
  // ==========================================================================

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [31:0] crc32c_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F6_3B78) : (next >> 1);
    end
    return next;
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  logic [511:0] queue_data [0:7][0:QUEUE_DEPTH-1];
  logic [63:0]  queue_keep [0:7][0:QUEUE_DEPTH-1];
  logic         queue_last [0:7][0:QUEUE_DEPTH-1];
  int           queue_head [0:7];
  int           queue_tail [0:7];
  int           credits [0:7];
  int           config_owed;
  int           config_done;
  int           credit_pulses [0:5];
  bit           slice_credits_blocked;
  int           next_dest;

  task automatic sender_reset();
    for (int d = 0; d < 8; d++) begin
      queue_head[d] = 0;
      queue_tail[d] = 0;
      credits[d] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      credit_pulses[s] = 0;
    end
    config_owed = 2;
    config_done = 0;
    config_sent = 0;
    slice_credits_blocked = 1'b1;
    next_dest = 0;
  endtask

  task automatic push_beat(input int dest, input logic [511:0] data, input logic [63:0] keep,
                           input logic last);
    if (queue_tail[dest] - queue_head[dest] >= QUEUE_DEPTH) begin
      fail("bench beat queue full");
      finish_run();
    end
    queue_data[dest][queue_tail[dest] % QUEUE_DEPTH] = data;
    queue_keep[dest][queue_tail[dest] % QUEUE_DEPTH] = keep;
    queue_last[dest][queue_tail[dest] % QUEUE_DEPTH] = last;
    queue_tail[dest] = queue_tail[dest] + 1;
  endtask

  function automatic bit sender_idle();
    for (int d = 0; d < 8; d++) begin
      if (queue_head[d] != queue_tail[d]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A credit pulse seen at an edge is spent from the next cycle on.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ing_tvalid <= 1'b0;
    end else begin
      for (int d = 0; d < 7; d++) begin
        if (ing_credit[d] === 1'b1) begin
          if (d == CREDIT_CONFIG) begin
            credits[DEST_CONFIG] = credits[DEST_CONFIG] + 1;
            if (config_owed > 0) begin
              config_owed = config_owed - 1;
            end else begin
              config_done = config_done + 1;
            end
          end else begin
            if (slice_credits_blocked) begin
              fail("slice credit while the clamp is applied");
            end
            credits[d] = credits[d] + 1;
            credit_pulses[d] = credit_pulses[d] + 1;
            if (credits[d] > SLICE_CREDITS) begin
              fail("slice credits past the budget");
            end
          end
        end
      end
      drive_ingress();
    end
  end

  task automatic drive_ingress();
    int dest;
    for (int i = 0; i < 8; i++) begin
      dest = (next_dest + i) % 8;
      if (queue_head[dest] != queue_tail[dest] && (dest == DEST_DROP || credits[dest] > 0)) begin
        ing_tvalid <= 1'b1;
        ing_tdest <= 3'(dest);
        ing_tdata <= queue_data[dest][queue_head[dest] % QUEUE_DEPTH];
        ing_tkeep <= queue_keep[dest][queue_head[dest] % QUEUE_DEPTH];
        ing_tlast <= queue_last[dest][queue_head[dest] % QUEUE_DEPTH];
        queue_head[dest] = queue_head[dest] + 1;
        if (dest != DEST_DROP) begin
          credits[dest] = credits[dest] - 1;
        end
        next_dest = (dest + 1) % 8;
        return;
      end
    end
    ing_tvalid <= 1'b0;
    ing_tdata <= '0;
    ing_tkeep <= '0;
    ing_tlast <= 1'b0;
    ing_tdest <= '0;
  endtask

  // ==========================================================================
  // Configuration beats
  // ==========================================================================

  logic [63:0] beat_commands [0:7];
  int          beat_count;

  function automatic logic [63:0] command(input int target, input logic [7:0] addr,
                                          input logic [31:0] data);
    logic [63:0] value;
    value = {random_word(), random_word()};
    value[63] = 1'b1;
    value[58:56] = 3'(target);
    value[47:40] = addr;
    value[31:0] = data;
    return value;
  endfunction

  task automatic begin_beat();
    beat_count = 0;
  endtask

  task automatic add_command(input logic [63:0] value);
    beat_commands[beat_count] = value;
    beat_count = beat_count + 1;
  endtask

  // Commands after the last are skipped, their bit 63 clear.
  task automatic send_beat();
    logic [511:0] data;
    for (int c = 0; c < 8; c++) begin
      data[64*c +: 64] = (c < beat_count) ? beat_commands[c] : {1'b0, 31'(random_word()), random_word()};
    end
    push_beat(DEST_CONFIG, data, '1, 1'b1);
    config_sent = config_sent + 1;
  endtask

  task automatic wait_config(input int limit);
    int waited;
    waited = 0;
    while (config_done < config_sent) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("configuration credit did not return");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Reference parity and expected results
  // ==========================================================================

  logic [7:0]   coef_p [0:9];
  logic [7:0]   coef_q [0:9];
  logic [127:0] p_ref [0:SLICES-1][0:WORDS-1];
  logic [127:0] q_ref [0:SLICES-1][0:WORDS-1];
  logic [15:0]  stripe_ttag [0:SLICES-1];
  bit           stripe_open [0:SLICES-1];

  logic         verdict_pass  [0:SLICES-1][0:MAX_VERDICTS-1];
  logic [15:0]  verdict_ttag  [0:SLICES-1][0:MAX_VERDICTS-1];
  logic [15:0]  verdict_datao [0:SLICES-1][0:MAX_VERDICTS-1];
  int           verdict_head [0:SLICES-1];
  int           verdict_tail [0:SLICES-1];

  int           drain_beat [0:SLICES-1];
  int           strips_done [0:SLICES-1];

  task automatic reference_reset();
    for (int i = 0; i < 10; i++) begin
      coef_p[i] = 8'h01;
      coef_q[i] = (i == 0) ? 8'h01 : gf_mul(coef_q[i - 1], 8'h02);
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        p_ref[s][w] = '0;
        q_ref[s][w] = '0;
      end
      stripe_open[s] = 1'b0;
      verdict_head[s] = 0;
      verdict_tail[s] = 0;
      drain_beat[s] = 0;
      strips_done[s] = 0;
    end
  endtask

  // ==========================================================================
  // PDU builder
  // ==========================================================================

  logic [7:0] packet [0:8191];

  // H2CData with data digest, HLEN 24 and PDO 32
  task automatic queue_pdu(input int s, input logic [15:0] ttag, input int datao, input int datal,
                           input bit bad_digest);
    int           plen;
    int           strip;
    int           word;
    logic [31:0]  crc;
    logic [511:0] data;
    logic [63:0]  keep;
    logic [7:0]   value;

    plen = 32 + datal + 4;
    for (int i = 0; i < 32; i++) begin
      packet[i] = 8'(random_word());
    end
    packet[0] = 8'h06;
    packet[1] = 8'h02;
    packet[2] = 8'd24;
    packet[3] = 8'd32;
    {packet[7], packet[6], packet[5], packet[4]} = 32'(plen);
    {packet[11], packet[10]} = ttag;
    {packet[15], packet[14], packet[13], packet[12]} = 32'(datao);
    {packet[19], packet[18], packet[17], packet[16]} = 32'(datal);

    strip = datao / 4096;
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < datal; j++) begin
      value = 8'(random_word());
      packet[32 + j] = value;
      crc = crc32c_update(crc, value);
      if (!bad_digest) begin
        word = (datao % 4096) / 16 + j / 16;
        p_ref[s][word][8 * (j % 16) +: 8] = p_ref[s][word][8 * (j % 16) +: 8] ^ gf_mul(value, coef_p[strip]);
        q_ref[s][word][8 * (j % 16) +: 8] = q_ref[s][word][8 * (j % 16) +: 8] ^ gf_mul(value, coef_q[strip]);
      end
    end
    crc = ~crc ^ (bad_digest ? 32'h0000_0100 : 32'h0);
    {packet[plen - 1], packet[plen - 2], packet[plen - 3], packet[plen - 4]} = crc;

    for (int b = 0; b < (plen + 63) / 64; b++) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 64; lane++) begin
        if (64 * b + lane < plen) begin
          data[8 * lane +: 8] = packet[64 * b + lane];
          keep[lane] = 1'b1;
        end
      end
      push_beat(s, data, keep, b == (plen + 63) / 64 - 1);
    end

    verdict_pass[s][verdict_tail[s] % MAX_VERDICTS] = !bad_digest;
    verdict_ttag[s][verdict_tail[s] % MAX_VERDICTS] = ttag;
    verdict_datao[s][verdict_tail[s] % MAX_VERDICTS] = 16'(datao);
    verdict_tail[s] = verdict_tail[s] + 1;
  endtask

  // Beats to destination 6 need no credit and are dropped.
  task automatic queue_drops(input int count);
    for (int i = 0; i < count; i++) begin
      push_beat(DEST_DROP, {16{random_word()}}, '1, i == count - 1);
    end
  endtask

  // ==========================================================================
  // Verdict and egress checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n === 1'b1 && egr_sts_valid === 1'b1) begin
      take_verdict();
    end
    if (rst_n === 1'b1 && egr_tvalid === 1'b1 && egr_tready === 1'b1) begin
      take_egress();
    end
    egr_tready <= (random_word() % 4) != 0;
  end

  task automatic take_verdict();
    int s;
    int index;
    verdicts_seen = verdicts_seen + 1;
    s = int'(egr_sts_slice);
    if (s >= SLICES || verdict_head[s] == verdict_tail[s]) begin
      fail("verdict with none expected");
      return;
    end
    index = verdict_head[s] % MAX_VERDICTS;
    verdict_head[s] = verdict_head[s] + 1;
    if (egr_sts_pass !== verdict_pass[s][index] || egr_sts_ttag !== verdict_ttag[s][index]
        || egr_sts_datao !== verdict_datao[s][index]) begin
      $display("NOTE slice %0d verdict pass %b ttag %h datao %h, expected %b %h %h", s, egr_sts_pass,
               egr_sts_ttag, egr_sts_datao, verdict_pass[s][index], verdict_ttag[s][index],
               verdict_datao[s][index]);
      fail("wrong verdict");
    end
  endtask

  // Each strip is 64 beats of four words, P before Q.
  task automatic take_egress();
    int           s;
    int           beat;
    logic         parity;
    logic [511:0] expected;
    egress_beats = egress_beats + 1;
    s = int'(egr_tid);
    if (s >= SLICES || !stripe_open[s]) begin
      fail("egress beat from a slice with no complete stripe");
      return;
    end
    beat = drain_beat[s] % 64;
    parity = drain_beat[s] >= 64;
    for (int i = 0; i < 4; i++) begin
      expected[128 * i +: 128] = parity ? q_ref[s][4 * beat + i] : p_ref[s][4 * beat + i];
    end
    if (egr_tdata !== expected) begin
      $display("NOTE slice %0d %s beat %0d differs from the reference", s, parity ? "Q" : "P", beat);
      fail("wrong parity data");
    end
    if (egr_tlast !== (beat == 63) || egr_tuser !== {parity, stripe_ttag[s]}) begin
      fail("wrong egress last or user");
    end
    drain_beat[s] = drain_beat[s] + 1;
    if (drain_beat[s] == 128) begin
      stripe_open[s] = 1'b0;
      drain_beat[s] = 0;
      strips_done[s] = strips_done[s] + 1;
    end
  endtask

  // ==========================================================================
  // TAP driver (IEEE 1149.1)
  // ==========================================================================

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic tap_tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    tap_tick(1'b0, 1'b0, unused);
  endtask

  // From and back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic       bit_out;
    logic       unused;
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_tick(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail("instruction register capture");
    end
  endtask

  task automatic tap_data(input int length, output logic [127:0] data_out);
    logic bit_out;
    logic unused;
    data_out = '0;
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_tick(i == length - 1, 1'b0, bit_out);
      data_out[i] = bit_out;
    end
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
  endtask

  // Clamped slices read as done and failed, powered slices after reset as
  // neither.
  task automatic check_mbist_status(input logic expected);
    logic [127:0] value;
    tap_instruction(IR_MBIST_STAT);
    tap_data(66, value);
    if (value[65:0] !== {66{expected}}) begin
      $display("NOTE MBIST_STAT %h, expected all %b", value[65:0], expected);
      fail("wrong MBIST_STAT");
    end
  endtask

  task automatic check_drop_count(input int expected_dest, input int expected_clamped);
    logic [127:0] value;
    tap_instruction(IR_DROP_COUNT);
    tap_data(32, value);
    if (value[15:0] !== 16'(expected_dest) || value[31:16] !== 16'(expected_clamped)) begin
      $display("NOTE DROP_COUNT %0d and %0d, expected %0d and %0d", value[15:0], value[31:16],
               expected_dest, expected_clamped);
      fail("wrong DROP_COUNT");
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // rst_n low for the given clk edges, the sender reset with it
  task automatic core_reset(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) begin
      @(posedge clk);
    end
    @(negedge clk);
    sender_reset();
    rst_n = 1'b1;
    wait_cycles(10);
    if (credits[DEST_CONFIG] != 2) begin
      fail("configuration credits after reset");
    end
  endtask

  // The stand-ins drive unknown values and lose their state once VDD_EC
  // falls. VDD_EC changes only while clk is low, and away from the edge at
  // which the slice outputs are sampled.
  task automatic supply(input logic on);
    @(negedge clk);
    #0.2;
    vdd_ec = on;
    step(on ? "VDD_EC on" : "VDD_EC off");
  endtask

  task automatic power_up();
    int start_pulses [0:5];
    for (int s = 0; s < SLICES; s++) begin
      start_pulses[s] = credit_pulses[s];
    end
    begin_beat();
    add_command(command(TARGET_TOP, 8'h00, 32'h1));
    add_command(command(TARGET_TOP, 8'h00, 32'h0));
    send_beat();
    wait_config(2000);

    // The release credits follow the beat's configuration credit
    for (int s = 0; s < SLICES; s++) begin
      if (credit_pulses[s] != start_pulses[s]) begin
        fail("slice credits before the configuration credit of the clamp release");
      end
    end
    slice_credits_blocked = 1'b0;
    wait_cycles(8);
    for (int s = 0; s < SLICES; s++) begin
      if (credit_pulses[s] - start_pulses[s] != SLICE_CREDITS) begin
        fail("slice credits at clamp release");
      end
    end
    power_cycles = power_cycles + 1;
    step("clamp released");
  endtask

  task automatic power_down();
    begin_beat();
    add_command(command(TARGET_TOP, 8'h00, 32'h3));
    send_beat();
    wait_config(2000);
    slice_credits_blocked = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      credits[s] = 0;
    end
    step("clamp applied");
  endtask

  // One stripe of k = 2 per slice: strip 0 in one PDU, strip 1 in two,
  // and one PDU with a wrong digest between them. Strip 1 takes its own
  // coefficients, written to every slice.
  task automatic run_stripes(input int round);
    int waited;

    begin_beat();
    add_command(command(TARGET_ALL, 8'h01, {16'h0, 8'h8E ^ 8'(round), 8'h03 + 8'(round)}));
    for (int s = 0; s < SLICES; s++) begin
      stripe_ttag[s] = 16'h1000 * 16'(round + 1) + 16'(s);
      add_command(command(s, 8'h10 + 8'(round % 4), {1'b1, 11'h0, 4'd2, stripe_ttag[s]}));
    end
    send_beat();
    wait_config(2000);
    coef_p[1] = 8'h03 + 8'(round);
    coef_q[1] = 8'h8E ^ 8'(round);

    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WORDS; w++) begin
        p_ref[s][w] = '0;
        q_ref[s][w] = '0;
      end
      stripe_open[s] = 1'b1;
      queue_pdu(s, stripe_ttag[s], 0, 4096, 1'b0);
      queue_pdu(s, stripe_ttag[s], 4096, 2048, 1'b0);
      queue_pdu(s, stripe_ttag[s], 4096 + 1024, 1024, 1'b1);
      queue_pdu(s, stripe_ttag[s], 4096 + 2048, 2048, 1'b0);
    end

    waited = 0;
    while (!stripes_done()) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fail("stripes not drained");
        finish_run();
      end
    end
    step("stripes drained and checked");
  endtask

  function automatic bit stripes_done();
    for (int s = 0; s < SLICES; s++) begin
      if (stripe_open[s] || verdict_head[s] != verdict_tail[s]) begin
        return 1'b0;
      end
    end
    return sender_idle();
  endfunction

  // One PDU per slice into a slot of k = 1 that stays open
  task automatic run_single_pdus();
    int waited;
    begin_beat();
    for (int s = 0; s < SLICES; s++) begin
      add_command(command(s, 8'h10, {1'b1, 11'h0, 4'd1, 16'h0200 + 16'(s)}));
    end
    send_beat();
    wait_config(2000);
    for (int s = 0; s < SLICES; s++) begin
      queue_pdu(s, 16'h0200 + 16'(s), 16 * s, 64, 1'b0);
    end
    waited = 0;
    while (!stripes_done()) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 5000) begin
        fail("verdicts missing");
        finish_run();
      end
    end
    step("one verdict from each slice");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Slices off from the start, both resets, checks while clamped, then two
  // rounds of stripes around a power cycle with a core reset while off.
  task automatic run_acceptance();
    check_all = 1'b1;
    vdd_ec = 1'b0;
    trst_n = 1'b0;
    fork
      #25.0 trst_n = 1'b1;
    join_none
    core_reset(8);
    step("reset released with VDD_EC off");
    tap_idle();

    queue_drops(5);
    begin_beat();
    add_command(command(TARGET_TOP, 8'h04, 32'h0));
    add_command(command(TARGET_ALL, 8'h00, 32'h0101));
    send_beat();
    wait_config(2000);
    wait_cycles(50);
    check_mbist_status(1'b1);
    check_drop_count(5, 0);

    supply(1'b1);
    wait_cycles(20);
    power_up();
    check_mbist_status(1'b0);
    run_stripes(0);

    power_down();
    supply(1'b0);
    queue_drops(3);
    wait_cycles(200);
    check_mbist_status(1'b1);
    core_reset(8);
    reference_reset();
    step("core reset with VDD_EC off");
    queue_drops(2);
    wait_cycles(100);
    check_mbist_status(1'b1);
    check_drop_count(2, 0);

    supply(1'b1);
    wait_cycles(20);
    power_up();
    run_stripes(1);
    wait_cycles(20);
    if (off_samples == 0) begin
      fail("slice outputs never unknown");
    end
  endtask

  // Slices powered from the start with unknown state, held in reset by
  // POWER until the clamp is released.
  task automatic run_control();
    check_all = 1'b0;
    vdd_ec = 1'b1;
    trst_n = 1'b0;
    fork
      #25.0 trst_n = 1'b1;
    join_none
    core_reset(8);
    step("reset released with VDD_EC on");
    tap_idle();
    wait_cycles(100);
    power_up();
    run_single_pdus();
    wait_cycles(20);
  endtask

  initial begin
    run_name = "acceptance";
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("limit=%d", run_limit));
    sender_reset();
    reference_reset();
    if (run_name == "acceptance") begin
      run_acceptance();
    end else if (run_name == "control") begin
      run_control();
    end else begin
      fail("unknown run");
    end
    if (!checking) begin
      fail("outputs never checked");
    end
    finish_run();
  end

endmodule
