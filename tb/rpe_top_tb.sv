// ============================================================================
// rpe_top_tb.sv
// Self-checking testbench of the Emden-RPE top
// ============================================================================

module rpe_top_tb;

  import rpe_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          SLICES       = 6;
  localparam int          DEST_DROP    = 6;
  localparam int          DEST_CONFIG  = 7;
  localparam int          TARGET_ALL   = 6;
  localparam int          TARGET_TOP   = 7;
  localparam logic [31:0] IDCODE_VALUE = 32'h1E0C_0001;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_DROP_COUNT = 4'b1010;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  localparam int RACE_NONE  = 0;
  localparam int RACE_OPEN  = 1;
  localparam int RACE_ABORT = 2;
  localparam int RACE_MBIST = 3;

  localparam int BENCH_FREE = 0;
  localparam int BENCH_OPEN = 1;
  localparam int BENCH_FULL = 2;

  // Rising clk edges after rst_n falls before the outputs must be quiet:
  // 2-stage synchronizer, distribution register, synchronous clear and the
  // synchronizer's uncertain first sample.
  localparam int RESET_ENTRY_EDGES = 5;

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
  logic [6:0]   ing_credit;
  logic         egr_tvalid;
  logic         egr_tready    = 1'b0;
  logic [511:0] egr_tdata;
  logic         egr_tlast;
  logic [2:0]   egr_tid;
  logic [16:0]  egr_tuser;
  logic         egr_sts_valid;
  logic         egr_sts_pass;
  logic [2:0]   egr_sts_slice;
  logic [15:0]  egr_sts_ttag;
  logic [15:0]  egr_sts_datao;
  logic         tck           = 1'b0;
  logic         trst_n        = 1'b0;
  logic         tms           = 1'b1;
  logic         tdi           = 1'b0;
  logic         tdo;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [31:0]  scan_in       = '0;
  logic [31:0]  scan_out;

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

  // ==========================================================================
  // Run settings and random numbers
  // ==========================================================================

  string       test_name       = "workload";
  int unsigned seed            = 1;
  real         period_ns       = 0.941;
  real         tck_offset_ns   = 5.0;
  longint      cycle           = 0;
  longint      watchdog_cycles = 400000;
  int          errors          = 0;
  int unsigned random_state    = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic void step(string message);
    $display("STEP cycle %0d: %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, message);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  class pdu_record;
    int          slice;
    byte_queue_t bytes;
    logic [15:0] ttag;
    logic [15:0] datao;
    int          datal;
    int          race;
    int          gate;
    int          depends;
    logic [7:0]  open_addr;
    logic [31:0] open_data;
    longint      first_cycle;
    longint      last_cycle;
    bit          seen;
    logic        passed;

    function new();
      race = RACE_NONE;
      gate = -1;
      depends = -1;
      first_cycle = -1;
      last_cycle = -1;
      seen = 1'b0;
    endfunction
  endclass

  class config_beat;
    logic [63:0] command[8];
    logic [7:0]  present;
    bit          done;
    longint      queued_cycle;
    longint      sent_cycle;
    longint      done_cycle;
  endclass

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    bit           free;
    int           gate;
    int           config_id;
    pdu_record    pdu;
  } tx_beat_t;

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic [16:0]  user;
  } rx_beat_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rpe_slice_model  model[SLICES];
  rpe_credit_model credit_model;

  // Sender
  tx_beat_t   tx_queue[8][$];
  bit         hold_dest[8];
  int         send_percent     = 100;
  bit         round_robin      = 1'b0;
  int         round_robin_last = 0;
  int         credit_response  = 1;
  logic [6:0] late_credits     = '0;
  int         pulse_count[7];
  int         release_mark[7];
  int         initial_config_owed;
  bit         slice_credit_blocked;
  bit         release_pending;
  bit         release_counting;
  bit         power_race;
  longint     first_config_pulse;
  longint     first_release_pulse[SLICES];

  // Configuration beats, indexed by their id
  config_beat config_beats[$];
  int         config_sent[$];

  // POWER as predicted at send and as applied at the configuration credit
  bit predicted_clamp;
  bit predicted_slice_reset;
  bit clamp_applied;
  bit slice_reset_applied;

  // Arrays of queues have eight entries, so that Verilator indexes them
  // without a bounds check. With six, a push through a variable index
  // lands in a fresh copy of the queue and the earlier entries are lost.

  // PDUs awaiting a verdict, per slice in arrival order
  pdu_record outstanding[8][$];
  longint    verdict_cycles[8][$];
  int        verdicts_pass;
  int        verdicts_fail;
  int        open_race_pass;
  int        open_race_fail;
  longint    last_verdict_cycle;
  int        last_verdict_slice;
  int        verdicts_back_to_back;

  // Egress
  int       ready_percent = 100;
  rx_beat_t rx_queue[8][$];
  int       egress_beats[SLICES];
  int       egress_order[$];
  bit       record_egress_order;

  // Drop counters as the top must count them
  int drop_unknown_expected;
  int drop_clamped_expected;

  // Slot use as the bench planned it
  int          slot_use[SLICES][SLOTS];
  logic [15:0] slot_tag[SLICES][SLOTS];
  int          slot_k[SLICES][SLOTS];
  logic [15:0] next_ttag;

  // Line-rate measurement
  bit     measure_line;
  longint line_first_cycle;
  longint line_last_cycle;
  longint line_drain_cycle[SLICES];
  longint line_bytes;
  longint line_data_bytes;

  // Reset tracking for the port assertions and first accesses
  int rst_low_edges;
  bit first_after_reset;
  int power_up_first;
  int power_up_pending;

  // ==========================================================================
  // Clocks and top-level flow
  // ==========================================================================

  task automatic run_core_clock();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  // TCK keeps a seed-dependent, non-integer phase to clk.
  task automatic run_test_clock();
    #(tck_offset_ns);
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  endtask

  task automatic run_watchdog();
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    report_pending();
    fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    finish_run();
  endtask

  task automatic finish_run();
    $display("SUMMARY test %s seed %0d: %0d verdicts pass, %0d fail, %0d back to back from two slices, egress beats %0d %0d %0d %0d %0d %0d",
             test_name, seed, verdicts_pass, verdicts_fail, verdicts_back_to_back, egress_beats[0], egress_beats[1],
             egress_beats[2], egress_beats[3], egress_beats[4], egress_beats[5]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("rpe_top_tb: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    repeat (4) begin
      void'(random_word());
    end
    void'($urandom(seed));
    tck_offset_ns = 2.0 + real'(random_word() % 17000) / 1000.0 + 0.0373;

    for (int s = 0; s < SLICES; s++) begin
      model[s] = new();
    end
    credit_model = new();
    bench_reset();
    next_ttag = 16'(random_word());

    if (!crc32c_self_test()) begin
      fail("CRC32C check value of \"123456789\" is not 0xE3069283");
    end

    fork
      run_core_clock();
      run_test_clock();
      run_watchdog();
      run_test();
    join_none
  end

  task automatic run_test();
    $display("TEST %s seed %0d period %0.3f ns tck offset %0.4f ns", test_name, seed, period_ns, tck_offset_ns);
    case (test_name)
      "workload":      test_workload();
      "power":         test_power();
      "config":        test_config();
      "fairness":      test_fairness();
      "mbist":         test_mbist();
      "mbist_traffic": test_mbist_traffic();
      "reset_core":    test_reset_core();
      "reset_tap":     test_reset_tap();
      "reset_min":     test_reset_min();
      "reset_sweep":   test_reset_sweep();
      "errors":        test_errors();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // ==========================================================================
  // Bench reset, as rst_n clears the sender and the receiver
  // ==========================================================================

  function automatic void bench_reset();
    for (int d = 0; d < 8; d++) begin
      tx_queue[d].delete();
      hold_dest[d] = 1'b0;
    end
    credit_model.reset();
    late_credits = '0;
    initial_config_owed = CONFIG_CREDITS;
    for (int d = 0; d < 7; d++) begin
      pulse_count[d] = 0;
      release_mark[d] = 0;
    end
    slice_credit_blocked = 1'b1;
    release_pending = 1'b0;
    first_config_pulse = -1;
    for (int s = 0; s < SLICES; s++) begin
      first_release_pulse[s] = -1;
    end
    config_sent.delete();
    predicted_clamp = 1'b1;
    predicted_slice_reset = 1'b1;
    clamp_applied = 1'b1;
    slice_reset_applied = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      model[s].reset();
      outstanding[s].delete();
      rx_queue[s].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_use[s][slot] = BENCH_FREE;
      end
    end
    drop_unknown_expected = 0;
    drop_clamped_expected = 0;
    measure_line = 1'b0;
    first_after_reset = 1'b1;
  endfunction

  // ==========================================================================
  // Per-cycle engine
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      rst_low_edges = rst_low_edges + 1;
      bench_reset();
      ing_tvalid <= 1'b0;
    end else begin
      rst_low_edges = 0;
      take_credits();
      take_verdict();
      take_egress();
      drive_ingress();
    end
    egr_tready <= (random_word() % 100) < 32'(ready_percent);
    if (errors >= 20) begin
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  function automatic void take_credits();
    logic [6:0] pulses;
    logic [6:0] usable;
    logic [6:0] past;
    int         overflows;

    pulses = ing_credit;
    overflows = credit_model.overflows;
    past = over_budget(late_credits);
    credit_model.credit_return(late_credits);
    late_credits = '0;

    if (slice_credit_blocked && pulses[5:0] != '0) begin
      fail($sformatf("slice credit %b returned while the clamp is applied", pulses[5:0]));
    end

    // The sender may reuse a credit in the next cycle or the one after.
    usable = '0;
    for (int d = 0; d < 7; d++) begin
      if (pulses[d]) begin
        pulse_count[d]++;
        if (d < SLICES && pulse_count[d] == release_mark[d] + 1) begin
          first_release_pulse[d] = cycle;
        end
        if (d == CONFIG_DEST && first_config_pulse < 0) begin
          first_config_pulse = cycle;
        end
        if (credit_response == 1 || (credit_response == 0 && random_word() % 2 == 0)) begin
          usable[d] = 1'b1;
        end else begin
          late_credits[d] = 1'b1;
        end
      end
    end
    past |= over_budget(usable);
    credit_model.credit_return(usable);
    if (credit_model.overflows != overflows) begin
      fail($sformatf("credit pulse %b takes a destination past its budget", past));
    end

    if (pulses[CONFIG_DEST]) begin
      if (initial_config_owed > 0) begin
        initial_config_owed--;
      end else begin
        config_beat_done();
      end
    end
  endfunction

  function automatic logic [6:0] over_budget(logic [6:0] returned);
    logic [6:0] past;
    for (int d = 0; d < 7; d++) begin
      past[d] = returned[d] && credit_model.credits[d] == credit_model.limit(d);
    end
    return past;
  endfunction

  function automatic int credits_held(int index);
    return credit_model.credits[index] + int'(late_credits[index]);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration credit: every command of the beat has taken effect
  // --------------------------------------------------------------------------

  function automatic void config_beat_done();
    config_beat beat;
    int         id;

    if (config_sent.size() == 0) begin
      fail("configuration credit with no configuration beat outstanding");
      return;
    end
    id = config_sent.pop_front();
    beat = config_beats[id];
    beat.done = 1'b1;
    beat.done_cycle = cycle;

    for (int c = 0; c < 8; c++) begin
      if (beat.present[c] && beat.command[c][63]) begin
        apply_command(beat.command[c]);
      end
    end

    // Slice credits come back only after the clamp release's configuration
    // credit.
    if (!clamp_applied && release_pending) begin
      release_pending = 1'b0;
      slice_credit_blocked = 1'b0;
      if (release_counting) begin
        for (int s = 0; s < SLICES; s++) begin
          if (pulse_count[s] != release_mark[s]) begin
            fail($sformatf("slice %0d returned %0d credits at clamp release before the configuration credit",
                           s, pulse_count[s] - release_mark[s]));
          end
        end
      end
    end
  endfunction

  function automatic void apply_command(logic [63:0] command);
    int         target;
    logic [7:0] addr;
    logic [31:0] data;

    target = int'(command[58:56]);
    addr = command[47:40];
    data = command[31:0];
    if (target == TARGET_TOP) begin
      if (addr == 8'h00) begin
        apply_power(data[0], data[1]);
      end
      return;
    end
    if (slice_reset_applied) begin
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (target == s || target == TARGET_ALL) begin
        model[s].cfg_write(addr, data);
      end
    end
  endfunction

  // The sender drops its slice credits at the configuration credit of the
  // beat that applies the clamp. A beat sent to a slice next to that beat may
  // be dropped and keep its credit, so the count is not judged then. Release
  // pulses may already come when a releasing write has been sent, in this
  // beat or a later one.
  function automatic void apply_power(logic clamp, logic slice_reset);
    if (clamp && !clamp_applied) begin
      clamp_applied = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        if (!power_race && credits_held(s) != SLICE_CREDITS) begin
          fail($sformatf("slice %0d holds %0d credits when the clamp is applied", s, credits_held(s)));
        end
      end
      credit_model.drop_slice_credits();
      late_credits[5:0] = '0;
      slice_credit_blocked = predicted_clamp;
    end
    if (slice_reset && clamp_applied && !slice_reset_applied) begin
      slice_reset_applied = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        model[s].reset();
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_use[s][slot] = BENCH_FREE;
        end
      end
    end
    if (!slice_reset && slice_reset_applied) begin
      slice_reset_applied = 1'b0;
    end
    if (!clamp && clamp_applied && !slice_reset_applied) begin
      clamp_applied = 1'b0;
    end
  endfunction

  // Track POWER at send, so that the release's credit pulses are counted from
  // its send on.
  function automatic void predict_power(config_beat beat);
    logic [63:0] command;
    for (int c = 0; c < 8; c++) begin
      command = beat.command[c];
      if (beat.present[c] && command[63] && command[58:56] == 3'(TARGET_TOP) && command[47:40] == 8'h00) begin
        if (command[0] && !predicted_clamp) begin
          predicted_clamp = 1'b1;
        end
        if (command[1] && predicted_clamp) begin
          predicted_slice_reset = 1'b1;
        end
        if (!command[1] && predicted_slice_reset) begin
          predicted_slice_reset = 1'b0;
        end
        if (!command[0] && predicted_clamp && !predicted_slice_reset) begin
          predicted_clamp = 1'b0;
          release_pending = 1'b1;
          for (int d = 0; d < 7; d++) begin
            release_mark[d] = pulse_count[d];
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  function automatic void take_verdict();
    pdu_record record;
    verdict_t  expected;
    int        s;

    if (!egr_sts_valid) begin
      return;
    end
    s = int'(egr_sts_slice);
    if (s >= SLICES) begin
      fail($sformatf("verdict from slice %0d", s));
      return;
    end
    if (outstanding[s].size() == 0) begin
      fail($sformatf("verdict from slice %0d with no PDU outstanding (ttag %h datao %h)", s, egr_sts_ttag, egr_sts_datao));
      return;
    end
    record = outstanding[s].pop_front();
    if (record.last_cycle < 0) begin
      fail($sformatf("slice %0d verdict for ttag %h before the PDU's last beat was sent", s, record.ttag));
    end
    verdict_cycles[s].push_back(cycle);
    if (last_verdict_cycle == cycle - 1 && last_verdict_slice != s) begin
      verdicts_back_to_back++;
    end
    last_verdict_cycle = cycle;
    last_verdict_slice = s;

    record.seen = 1'b1;
    record.passed = egr_sts_pass;
    if (record.race == RACE_NONE || (record.race == RACE_OPEN && egr_sts_pass)) begin
      // The slot write met the PDU before its credit came back. Applying it
      // now is harmless, since a second open of an OPEN slot is ignored.
      if (record.race == RACE_OPEN && !config_beats[record.depends].done) begin
        model[s].cfg_write(record.open_addr, record.open_data);
      end
      expected = model[s].receive(record.bytes);
      void'(model[s].next_verdict());
    end else begin
      expected.pass = egr_sts_pass;
      expected.ttag = record.ttag;
      expected.datao = record.datao;
    end
    if (record.race == RACE_OPEN) begin
      if (egr_sts_pass) begin
        open_race_pass++;
      end else begin
        open_race_fail++;
      end
    end

    if (egr_sts_pass !== expected.pass || egr_sts_ttag !== expected.ttag || egr_sts_datao !== expected.datao) begin
      fail($sformatf("slice %0d verdict pass %b ttag %h datao %h, expected pass %b ttag %h datao %h",
                     s, egr_sts_pass, egr_sts_ttag, egr_sts_datao, expected.pass, expected.ttag, expected.datao));
    end
    if (egr_sts_pass) begin
      verdicts_pass++;
    end else begin
      verdicts_fail++;
    end
    if (measure_line && egr_sts_pass) begin
      line_bytes += record.bytes.size();
      line_data_bytes += record.datal;
    end
    compare_egress(s);
  endfunction

  // --------------------------------------------------------------------------
  // Egress beats against the slice models
  // --------------------------------------------------------------------------

  function automatic void take_egress();
    rx_beat_t beat;
    int       s;

    if (!(egr_tvalid && egr_tready)) begin
      return;
    end
    s = int'(egr_tid);
    if (s >= SLICES) begin
      fail($sformatf("egress beat with tid %0d", s));
      return;
    end
    beat.data = egr_tdata;
    beat.last = egr_tlast;
    beat.user = egr_tuser;
    rx_queue[s].push_back(beat);
    egress_beats[s]++;
    if (measure_line && line_drain_cycle[s] < 0) begin
      line_drain_cycle[s] = cycle;
    end
    if (record_egress_order) begin
      egress_order.push_back(s);
    end
    compare_egress(s);
  endfunction

  function automatic void compare_egress(int s);
    rx_beat_t    beat;
    drain_word_t word[4];

    while (rx_queue[s].size() > 0 && model[s].drain_words_pending() >= 4) begin
      beat = rx_queue[s].pop_front();
      for (int i = 0; i < 4; i++) begin
        word[i] = model[s].next_drain_word();
      end
      for (int i = 0; i < 4; i++) begin
        if (beat.data[128*i +: 128] !== word[i].data) begin
          fail($sformatf("slice %0d ttag %h %s word lane %0d: got %h, expected %h", s, word[i].ttag,
                         word[i].parity ? "Q" : "P", i, beat.data[128*i +: 128], word[i].data));
        end
      end
      if (beat.last !== word[3].last) begin
        fail($sformatf("slice %0d ttag %h egr_tlast %b, expected %b", s, word[3].ttag, beat.last, word[3].last));
      end
      if (beat.user !== {word[0].parity, word[0].ttag}) begin
        fail($sformatf("slice %0d egr_tuser %h, expected %h", s, beat.user, {word[0].parity, word[0].ttag}));
      end
      if (word[3].last && word[3].parity) begin
        slot_drained(s, word[3].ttag);
      end
    end
  endfunction

  function automatic void slot_drained(int s, logic [15:0] ttag);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_use[s][slot] != BENCH_FREE && slot_tag[s][slot] == ttag) begin
        slot_use[s][slot] = BENCH_FREE;
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  function automatic bit eligible(int dest);
    tx_beat_t head;
    if (tx_queue[dest].size() == 0 || hold_dest[dest]) begin
      return 1'b0;
    end
    head = tx_queue[dest][0];
    if (head.gate >= 0 && !config_beats[head.gate].done) begin
      return 1'b0;
    end
    if (dest == DEST_DROP || head.free) begin
      return 1'b1;
    end
    return credit_model.can_send(dest == DEST_CONFIG ? CONFIG_DEST : dest);
  endfunction

  function automatic void drive_ingress();
    int       candidates[$];
    int       dest;
    int       pick;
    tx_beat_t beat;
    logic [511:0] junk;

    for (int i = 0; i < 16; i++) begin
      junk[32*i +: 32] = random_word();
    end
    ing_tvalid <= 1'b0;
    ing_tdata <= junk;
    ing_tkeep <= 64'(random_word());
    ing_tlast <= random_word() % 2 == 0;
    ing_tdest <= 3'(random_word());

    for (int d = 0; d < 8; d++) begin
      if (eligible(d)) begin
        candidates.push_back(d);
      end
    end
    if (candidates.size() == 0 || random_word() % 100 >= 32'(send_percent)) begin
      return;
    end
    if (round_robin) begin
      dest = -1;
      for (int i = 1; i <= 8 && dest < 0; i++) begin
        foreach (candidates[j]) begin
          if (candidates[j] == (round_robin_last + i) % 8) begin
            dest = candidates[j];
          end
        end
      end
      round_robin_last = dest;
    end else begin
      pick = int'(random_word() % 32'(candidates.size()));
      dest = candidates[pick];
    end

    beat = tx_queue[dest].pop_front();
    if (dest != DEST_DROP && !beat.free) begin
      credit_model.spend(dest == DEST_CONFIG ? CONFIG_DEST : dest);
    end
    ing_tvalid <= 1'b1;
    ing_tdata <= beat.data;
    ing_tkeep <= beat.keep;
    ing_tlast <= beat.last;
    ing_tdest <= 3'(dest);

    if (dest == DEST_DROP) begin
      drop_unknown_expected++;
    end else if (beat.free) begin
      drop_clamped_expected++;
    end
    if (beat.config_id >= 0) begin
      config_beats[beat.config_id].sent_cycle = cycle;
      config_sent.push_back(beat.config_id);
      predict_power(config_beats[beat.config_id]);
    end
    if (beat.pdu != null) begin
      if (beat.pdu.first_cycle < 0) begin
        beat.pdu.first_cycle = cycle;
      end
      if (beat.last) begin
        beat.pdu.last_cycle = cycle;
      end
      if (measure_line) begin
        if (line_first_cycle < 0) begin
          line_first_cycle = cycle;
        end
        line_last_cycle = cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // A held egress beat stays unchanged until it is taken.
  assert property (@(posedge clk) disable iff (!rst_n)
                   egr_tvalid && !egr_tready |=> egr_tvalid && $stable(egr_tdata) && $stable(egr_tlast)
                                                 && $stable(egr_tid) && $stable(egr_tuser))
    else fail("egress beat changed or withdrawn before egr_tready");

  // No transfer at any port while the logic behind it is in reset.
  assert property (@(posedge clk) rst_low_edges >= RESET_ENTRY_EDGES |-> ing_credit == '0 && !egr_tvalid && !egr_sts_valid)
    else fail("credit, egress beat or verdict while in reset");

  assert property (@(posedge clk) disable iff (!rst_n) egr_tvalid |-> egr_tid < 3'd6)
    else fail("egr_tid out of range");

  assert property (@(posedge clk) disable iff (!rst_n) egr_sts_valid |-> egr_sts_slice < 3'd6)
    else fail("egr_sts_slice out of range");

  assert property (@(posedge clk) disable iff (!rst_n) !$isunknown({ing_credit, egr_tvalid, egr_sts_valid}))
    else fail("unknown control output");

  assert property (@(posedge clk) disable iff (!rst_n) egr_tvalid |-> !$isunknown({egr_tdata, egr_tlast, egr_tid, egr_tuser}))
    else fail("unknown egress beat");

  // ==========================================================================
  // TAP driver (IEEE 1149.1)
  // ==========================================================================

  event tap_update_event;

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

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) begin
      tap_tick(1'b1, 1'b0, unused);
    end
    tap_tick(1'b0, 1'b0, unused);
  endtask

  // From and back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    logic       unused;

    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_tick(i == 3, code[i], captured[i]);
    end
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_data(int length, logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;

    data_out = '0;
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_tick(i == length - 1, data_in[i], data_out[i]);
    end
    tap_tick(1'b1, 1'b0, unused);
    -> tap_update_event;
    tap_tick(1'b0, 1'b0, unused);
  endtask

  // Instruction scan that passes Pause-IR on both sides of the shift, so
  // the captured bits must survive Exit1, Pause and Exit2 unchanged.
  task automatic tap_instruction_paused(logic [3:0] code);
    logic [3:0] captured;
    logic       unused;

    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_tick(i == 3, code[i], captured[i]);
    end
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured));
    end
  endtask

  // Instruction scan with no Shift-IR: Update-IR loads the captured 0001.
  task automatic tap_instruction_unshifted();
    logic unused;

    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
  endtask

  // Data scan that enters Shift-DR through Pause-DR and pauses again after
  // the first split bits, so the register must hold across both pauses.
  task automatic tap_data_paused(int length, int split, logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;

    data_out = '0;
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    tap_tick(1'b1, 1'b0, unused);
    tap_tick(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_tick(i == split - 1 || i == length - 1, data_in[i], data_out[i]);
      if (i == split - 1) begin
        tap_tick(1'b0, 1'b0, unused);
        repeat (3) begin
          tap_tick(1'b0, 1'b0, unused);
        end
        tap_tick(1'b1, 1'b0, unused);
        tap_tick(1'b0, 1'b0, unused);
      end
    end
    tap_tick(1'b1, 1'b0, unused);
    -> tap_update_event;
    tap_tick(1'b0, 1'b0, unused);
  endtask

  task automatic tap_check_idcode(string when);
    logic [127:0] value;
    tap_data(32, 128'(random_word()), value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(string when);
    logic [127:0] pattern;
    logic [127:0] value;
    pattern = {random_word(), random_word(), random_word(), random_word()};
    tap_data(40, pattern, value);
    if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0]) begin
      fail($sformatf("BYPASS shifted %h for %h %s", value[39:0], pattern[39:0], when));
    end
  endtask

  task automatic tap_mbist_request(logic [5:0] slices);
    logic [127:0] unused;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(6, 128'(slices), unused);
  endtask

  task automatic tap_mbist_status(output logic [5:0] done, output logic [59:0] failed);
    logic [127:0] value;
    tap_data(66, '0, value);
    done = value[5:0];
    failed = value[65:6];
  endtask

  // Poll MBIST_STAT until the done bits equal the expected ones.
  task automatic tap_mbist_wait(logic [5:0] expected_done, int limit_polls, output logic [59:0] failed);
    logic [5:0] done;
    tap_instruction(IR_MBIST_STAT);
    for (int poll = 0; poll < limit_polls; poll++) begin
      tap_mbist_status(done, failed);
      if (done === expected_done) begin
        return;
      end
    end
    fail($sformatf("MBIST_STAT done %b, expected %b after %0d polls", done, expected_done, limit_polls));
  endtask

  // Both counts saturate at 0xFFFF.
  task automatic tap_check_drop_count(string when);
    logic [127:0] value;
    logic [15:0]  unknown_count;
    logic [15:0]  clamped_count;
    unknown_count = (drop_unknown_expected > 65535) ? 16'hFFFF : 16'(drop_unknown_expected);
    clamped_count = (drop_clamped_expected > 65535) ? 16'hFFFF : 16'(drop_clamped_expected);
    tap_instruction(IR_DROP_COUNT);
    tap_data(32, '0, value);
    if (value[15:0] !== unknown_count || value[31:16] !== clamped_count) begin
      fail($sformatf("DROP_COUNT %0d destination 6, %0d clamped %s, expected %0d and %0d", value[15:0],
                     value[31:16], when, unknown_count, clamped_count));
    end else begin
      $display("NOTE DROP_COUNT %0d destination 6, %0d clamped %s", value[15:0], value[31:16], when);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets start low at time zero and end at the given lengths.
  task automatic power_on_reset(int clk_cycles, real tck_ns);
    fork
      begin
        #(tck_ns);
        trst_n = 1'b1;
      end
      begin
        repeat (clk_cycles) begin
          @(posedge clk);
        end
        #(period_ns * 0.37);
        rst_n = 1'b1;
      end
    join
    step("power-on reset released");
    tms = 1'b0;
    tap_idle();
    wait_cycles(20);
    if (credits_held(CONFIG_DEST) != CONFIG_CREDITS) begin
      fail($sformatf("%0d configuration credits after reset, expected %0d", credits_held(CONFIG_DEST), CONFIG_CREDITS));
    end
  endtask

  // rst_n alone, from a point inside a clk cycle. The power-up beat can be
  // queued as rst_n rises, to go out at the first configuration credit.
  task automatic core_reset(int clk_cycles, bit queue_power = 1'b0);
    @(posedge clk);
    #(period_ns * real'(random_range(5, 90)) / 100.0);
    rst_n = 1'b0;
    repeat (clk_cycles) begin
      @(posedge clk);
    end
    #(period_ns * real'(random_range(5, 90)) / 100.0);
    rst_n = 1'b1;
    if (queue_power) begin
      power_up_pending = queue_power_up(1'b0);
    end
  endtask

  // trst_n alone, from a point inside a tck period
  task automatic tap_reset(real length_ns);
    #(real'(random_range(0, 19000)) / 1000.0 + 0.0117);
    tms = 1'b0;
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [63:0] command(int target, logic [7:0] addr, logic [31:0] data);
    logic [63:0] value;
    value = {random_word(), random_word()};
    value[63] = 1'b1;
    value[58:56] = 3'(target);
    value[47:40] = addr;
    value[31:0] = data;
    return value;
  endfunction

  // A skipped command: bit 63 clear, everything else random
  function automatic logic [63:0] no_command();
    logic [63:0] value;
    value = {random_word(), random_word()};
    value[63] = 1'b0;
    return value;
  endfunction

  function automatic logic [63:0] slot_command(int target, int slot, logic [15:0] ttag, int k, bit open);
    return command(target, 8'h10 + 8'(slot), {open, 11'(random_word()), 4'(k), ttag});
  endfunction

  // Queue one configuration packet. A cut drops bytes from the end of its
  // last command, which then must not execute. Returns the last beat's id.
  function automatic int queue_config(logic [63:0] commands[$], int cut = 0, int gate = -1);
    config_beat beat;
    tx_beat_t   tx;
    int         beats;
    int         used;
    int         kept;

    beats = (commands.size() + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      beat = new();
      tx.data = '0;
      used = 0;
      for (int c = 0; c < 8; c++) begin
        if (8 * b + c < commands.size()) begin
          beat.command[c] = commands[8 * b + c];
          used = c + 1;
        end else begin
          beat.command[c] = no_command();
        end
        beat.present[c] = 1'b1;
        tx.data[64*c +: 64] = beat.command[c];
      end
      tx.keep = '1;
      if (b == beats - 1 && cut > 0) begin
        kept = 8 * used - cut;
        tx.keep = (64'h1 << kept) - 64'h1;
        for (int c = 0; c < 8; c++) begin
          beat.present[c] = (8 * c + 8 <= kept);
        end
      end
      beat.done = 1'b0;
      beat.queued_cycle = cycle;
      config_beats.push_back(beat);
      tx.last = (b == beats - 1);
      tx.free = 1'b0;
      tx.gate = gate;
      tx.config_id = config_beats.size() - 1;
      tx.pdu = null;
      tx_queue[DEST_CONFIG].push_back(tx);
    end
    return config_beats.size() - 1;
  endfunction

  task automatic wait_config(int id, int limit = 20000);
    int waited;
    waited = 0;
    while (!config_beats[id].done) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("configuration beat %0d not returned after %0d cycles", id, limit));
        return;
      end
    end
  endtask

  function automatic rpe_pdu make_pdu(logic [15:0] ttag, int datao, int datal, bit random_header = 1'b1);
    rpe_pdu pdu;
    pdu = new();
    pdu.ttag = ttag;
    pdu.datao = 32'(datao);
    pdu.cccid = 16'(random_word());
    if (random_header) begin
      pdu.pdo = 8'(16 * random_range(2, 15));
      if (random_word() % 2 == 0) begin
        pdu.flags = FLAG_DDGST | FLAG_HDGST;
      end
    end
    pdu.fill_random(datal);
    return pdu;
  endfunction

  function automatic pdu_record queue_pdu(int s, rpe_pdu pdu, int race = RACE_NONE, int gate = -1);
    pdu_record record;
    tx_beat_t  tx;
    int        count;

    record = new();
    record.slice = s;
    record.bytes = pdu.build();
    record.ttag = record.bytes.size() >= MIN_PACKET ? pdu.ttag : 16'h0;
    record.datao = record.bytes.size() >= MIN_PACKET ? pdu.datao[15:0] : 16'h0;
    record.datal = int'(pdu.datal);
    record.race = race;
    record.gate = gate;
    count = beat_count(record.bytes);
    for (int b = 0; b < count; b++) begin
      beat(record.bytes, b, tx.data, tx.keep, tx.last);
      tx.free = 1'b0;
      tx.gate = (b == 0) ? gate : -1;
      tx.config_id = -1;
      tx.pdu = record;
      tx_queue[s].push_back(tx);
    end
    outstanding[s].push_back(record);
    return record;
  endfunction

  // Beats that need no credit: destination 6, or a clamped slice
  task automatic queue_free_beats(int dest, int count);
    tx_beat_t tx;
    for (int b = 0; b < count; b++) begin
      for (int i = 0; i < 16; i++) begin
        tx.data[32*i +: 32] = random_word();
      end
      tx.last = (b == count - 1) || (random_word() % 4 == 0);
      tx.keep = tx.last ? (64'h1 << random_range(1, 63)) - 64'h1 : '1;
      tx.free = 1'b1;
      tx.gate = -1;
      tx.config_id = -1;
      tx.pdu = null;
      tx_queue[dest].push_back(tx);
    end
  endtask

  // Beats for clamped slices, queued a few hundred at a time so that the
  // sender's queues stay short
  task automatic queue_clamped_flood(int count);
    int chunk;
    int s;
    int queued;
    s = 0;
    while (count > 0) begin
      chunk = (count > 128) ? 128 : count;
      queue_free_beats(s, chunk);
      count -= chunk;
      s = (s + 1) % SLICES;
      do begin
        @(negedge clk);
        queued = 0;
        for (int d = 0; d < SLICES; d++) begin
          queued += tx_queue[d].size();
        end
      end while (queued > 256);
    end
  endtask

  function automatic logic [15:0] new_ttag();
    next_ttag = next_ttag + 16'h0101;
    return next_ttag;
  endfunction

  // Open a slot in the bench's plan and return the command for it.
  function automatic logic [63:0] plan_slot(int s, int slot, int k);
    slot_use[s][slot] = BENCH_OPEN;
    slot_tag[s][slot] = new_ttag();
    slot_k[s][slot] = k;
    return slot_command(s, slot, slot_tag[s][slot], k, 1'b1);
  endfunction

  function automatic int free_slot(int s);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_use[s][slot] == BENCH_FREE) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // PDUs that fill a stripe exactly: whole strips in random order, or chunks
  // of random size and place whose byte counts add up to k x 4096.
  function automatic void plan_stripe(int k, bit chunked, ref int datao_list[$], ref int datal_list[$]);
    int order[$];
    int remaining;
    int length;
    int strip;

    datao_list.delete();
    datal_list.delete();
    if (!chunked) begin
      for (int i = 0; i < k; i++) begin
        order.push_back(i);
      end
      order.shuffle();
      foreach (order[i]) begin
        datao_list.push_back(order[i] * STRIP_BYTES);
        datal_list.push_back(STRIP_BYTES);
      end
      return;
    end
    remaining = k * STRIP_BYTES;
    while (remaining > 0) begin
      case (random_word() % 4)
        0:       length = random_range(1, 64);
        1:       length = 16 * random_range(1, 32);
        2:       length = random_range(65, 700);
        default: length = 16 * random_range(33, 256);
      endcase
      if (length > remaining) begin
        length = remaining;
      end
      if (remaining <= STRIP_BYTES && random_word() % 4 == 0) begin
        length = remaining;
      end
      strip = random_range(0, k - 1);
      datao_list.push_back(strip * STRIP_BYTES + 16 * random_range(0, (STRIP_BYTES - length) / 16));
      datal_list.push_back(length);
      remaining -= length;
    end
  endfunction

  task automatic queue_stripe(int s, int slot, bit chunked, int gate = -1);
    int datao_list[$];
    int datal_list[$];
    pdu_record record;
    plan_stripe(slot_k[s][slot], chunked, datao_list, datal_list);
    foreach (datao_list[i]) begin
      record = queue_pdu(s, make_pdu(slot_tag[s][slot], datao_list[i], datal_list[i], chunked), RACE_NONE, gate);
    end
    slot_use[s][slot] = BENCH_FULL;
  endtask

  // PDUs of up to 1 KiB at random words that bring strip 0 of a k = 1 slot
  // from the bytes already sent to 4096
  function automatic void queue_rest(int s, int slot, int sent);
    pdu_record record;
    int        length;
    while (sent < STRIP_BYTES) begin
      length = (STRIP_BYTES - sent > 1024) ? 1024 : STRIP_BYTES - sent;
      record = queue_pdu(s, make_pdu(slot_tag[s][slot], 16 * random_range(0, (STRIP_BYTES - length) / 16), length));
      sent += length;
    end
    slot_use[s][slot] = BENCH_FULL;
  endfunction

  // Power-up in one beat or two. Returns the last beat's id.
  function automatic int queue_power_up(bit two_beats);
    logic [63:0] commands[$];
    if (two_beats) begin
      commands = '{command(TARGET_TOP, 8'h00, 32'h1)};
      power_up_first = queue_config(commands);
      commands = '{command(TARGET_TOP, 8'h00, 32'h0)};
      return queue_config(commands);
    end
    commands = '{command(TARGET_TOP, 8'h00, 32'h1), command(TARGET_TOP, 8'h00, 32'h0)};
    power_up_first = queue_config(commands);
    return power_up_first;
  endfunction

  // Queued before the reset's configuration credits return, the first beat
  // goes out in the first cycle that they allow.
  task automatic finish_power_up(int id);
    config_beat first;
    wait_config(id);
    step("powered up");
    first = config_beats[power_up_first];
    if (first_after_reset && credit_response == 1 && first.queued_cycle < first_config_pulse
        && first.sent_cycle != first_config_pulse) begin
      fail($sformatf("first configuration beat after reset sent in cycle %0d, credit in cycle %0d",
                     first.sent_cycle, first_config_pulse));
    end
    first_after_reset = 1'b0;
  endtask

  task automatic power_up(bit two_beats);
    finish_power_up(queue_power_up(two_beats));
  endtask

  task automatic power_down();
    int id;
    logic [63:0] commands[$];
    commands = '{command(TARGET_TOP, 8'h00, 32'h3)};
    id = queue_config(commands);
    wait_config(id, 60000);
  endtask

  function automatic bit everything_quiet();
    for (int d = 0; d < 8; d++) begin
      if (tx_queue[d].size() != 0) begin
        return 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (outstanding[s].size() != 0 || rx_queue[s].size() != 0 || model[s].drain_words_pending() != 0) begin
        return 1'b0;
      end
    end
    return config_sent.size() == 0;
  endfunction

  // Wait until every PDU has its verdict, every parity word has left and
  // every credit is back.
  task automatic wait_quiet(int limit = 60000);
    int waited;
    waited = 0;
    while (!everything_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        report_pending();
        fail($sformatf("traffic not finished after %0d cycles", limit));
        return;
      end
    end
    wait_cycles(40);
    if (credits_held(CONFIG_DEST) != CONFIG_CREDITS) begin
      fail($sformatf("%0d configuration credits held when quiet", credits_held(CONFIG_DEST)));
    end
    if (!clamp_applied) begin
      for (int s = 0; s < SLICES; s++) begin
        if (credits_held(s) != SLICE_CREDITS) begin
          fail($sformatf("slice %0d holds %0d credits when quiet", s, credits_held(s)));
        end
      end
    end
  endtask

  function automatic void report_pending();
    for (int d = 0; d < 8; d++) begin
      if (tx_queue[d].size() != 0) begin
        $display("PENDING destination %0d: %0d beats unsent, credits %0d", d, tx_queue[d].size(),
                 d < 6 ? credits_held(d) : d == DEST_CONFIG ? credits_held(CONFIG_DEST) : 0);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (outstanding[s].size() != 0 || rx_queue[s].size() != 0 || model[s].drain_words_pending() != 0) begin
        $display("PENDING slice %0d: %0d verdicts, %0d beats unmatched, %0d parity words due", s,
                 outstanding[s].size(), rx_queue[s].size(), model[s].drain_words_pending());
      end
    end
    if (config_sent.size() != 0) begin
      $display("PENDING %0d configuration beats without credit", config_sent.size());
    end
  endfunction

  // Power up and open every slot of every slice with the given k
  task automatic start_engine(int k);
    logic [63:0] commands[$];
    int id;
    power_on_reset(24, 45.0);
    power_up(1'b0);
    commands.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        commands.push_back(plan_slot(s, slot, k));
      end
    end
    id = queue_config(commands);
    wait_config(id);
  endtask

  task automatic open_slots(int slices[$], int k);
    logic [63:0] commands[$];
    int id;
    int slot;
    foreach (slices[i]) begin
      slot = free_slot(slices[i]);
      if (slot >= 0) begin
        commands.push_back(plan_slot(slices[i], slot, k));
      end
    end
    if (commands.size() > 0) begin
      id = queue_config(commands);
      wait_config(id);
    end
  endtask

  // One k = 1 stripe on each listed slice, opened and sent
  task automatic run_stripes(int slices[$], bit chunked);
    int slot;
    open_slots(slices, 1);
    foreach (slices[i]) begin
      for (slot = 0; slot < SLOTS; slot++) begin
        if (slot_use[slices[i]][slot] == BENCH_OPEN) begin
          queue_stripe(slices[i], slot, chunked);
        end
      end
    end
  endtask

  function automatic real mean_interval(int s, int first);
    longint total;
    int     count;
    total = 0;
    count = 0;
    for (int i = first + 1; i < verdict_cycles[s].size(); i++) begin
      total += verdict_cycles[s][i] - verdict_cycles[s][i - 1];
      count++;
    end
    return count > 0 ? real'(total) / real'(count) : 0.0;
  endfunction

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Sustained traffic at k = 2 with drain, first into slice 5 alone and then
  // into all six slices. The sender reuses a credit only in the second
  // cycle after its pulse, the slowest response the interface allows.
  task automatic test_workload();
    int   first;
    real  pdu_cycles;
    real  line_rate;
    real  line_data_rate;
    longint power_from;
    logic [63:0] commands[$];
    int   id;
    int   beats;
    int   word;
    pdu_record record;

    watchdog_cycles = 60000;
    credit_response = 2;
    ready_percent = 100;
    round_robin = 1'b1;
    start_engine(2);

    // Single slice, back to back 4 KiB PDUs
    first = verdict_cycles[5].size();
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_stripe(5, slot, 1'b0);
    end
    wait_quiet();
    pdu_cycles = mean_interval(5, first);
    $display("FIGURE pdu_cycles %0.1f", pdu_cycles);

    // All six slices at line rate
    commands.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      commands.push_back(plan_slot(5, slot, 2));
    end
    id = queue_config(commands);
    wait_config(id);
    line_first_cycle = -1;
    line_drain_cycle = '{default: -1};
    line_bytes = 0;
    line_data_bytes = 0;
    measure_line = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_stripe(s, slot, 1'b0);
      end
    end
    wait_quiet();
    measure_line = 1'b0;
    line_rate = real'(line_bytes) / real'(line_last_cycle - line_first_cycle + 1);
    line_data_rate = real'(line_data_bytes) / real'(line_last_cycle - line_first_cycle + 1);
    $display("FIGURE line_bytes_per_cycle %0.2f", line_rate);
    $display("FIGURE line_data_bytes_per_cycle %0.2f", line_data_rate);

    // Power window, from the first parity beat of the last slice to drain
    // until the last ingress beat
    power_from = line_first_cycle;
    foreach (line_drain_cycle[s]) begin
      if (line_drain_cycle[s] < 0) begin
        fail($sformatf("slice %0d sent no parity in the line-rate phase", s));
      end else if (line_drain_cycle[s] > power_from) begin
        power_from = line_drain_cycle[s];
      end
    end
    if (power_from >= line_last_cycle) begin
      fail("no steady line-rate window with every slice draining");
    end
    $display("FIGURE power_from_ns %0d", $rtoi(real'(power_from) * period_ns));
    $display("FIGURE power_to_ns %0d", $rtoi(real'(line_last_cycle) * period_ns));
    if (pdu_cycles > 272.0) begin
      fail($sformatf("pdu_cycles %0.1f above 272", pdu_cycles));
    end
    if (line_rate < 47.1) begin
      fail($sformatf("line_bytes_per_cycle %0.2f below 47.1", line_rate));
    end

    // Updates of one word in two slots one cycle apart, slice by slice.
    // Slot 3's PDU is read back while slot 2 drains, and slot 0's one-word
    // PDU behind it starts a new update stream, which waits to join the
    // drain. Slot 1's one-word PDU for the same word then closes up behind it.
    for (int s = 0; s < SLICES; s++) begin
      commands.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        commands.push_back(plan_slot(s, slot, 1));
      end
      id = queue_config(commands);
      wait_config(id);
      beats = egress_beats[s];
      record = queue_pdu(s, make_pdu(slot_tag[s][2], 0, STRIP_BYTES));
      slot_use[s][2] = BENCH_FULL;
      while (egress_beats[s] == beats) begin
        @(negedge clk);
      end
      for (int i = 0; i < 8; i++) begin
        word = 16 * i + i % 4;
        record = queue_pdu(s, make_pdu(slot_tag[s][3], 16 * 224, 384));
        record = queue_pdu(s, make_pdu(slot_tag[s][0], 16 * word, 16, 1'b0));
        record = queue_pdu(s, make_pdu(slot_tag[s][1], 16 * word, 16, 1'b0));
      end
      wait_quiet();
    end
    for (int s = 0; s < SLICES; s++) begin
      queue_rest(s, 0, 128);
      queue_rest(s, 1, 128);
      queue_rest(s, 3, 3072);
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Power sequences
  // ==========================================================================

  task automatic test_power();
    int          id;
    int          slices[$];
    logic [63:0] commands[$];
    pdu_record   record;
    pdu_record   early[SLICES];
    int          earliest;

    watchdog_cycles = 140000;
    credit_response = 0;
    ready_percent = 80;
    power_on_reset(16, 30.0);

    // Clamped after reset: no slice credit, MBIST reads done and failed
    wait_cycles(200);
    release_counting = 1'b1;
    power_up(1'b1);
    release_counting = 1'b0;
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      if (credits_held(s) != SLICE_CREDITS) begin
        fail($sformatf("slice %0d holds %0d credits after power-up", s, credits_held(s)));
      end
    end

    // Traffic, then POWER writes that meet a PDU beat on its way, and
    // writes that apply and release the clamp in one beat or two
    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b1);
    wait_quiet();
    power_race_case(32'h3, 2, 1);
    power_race_case(32'h1, 2, 1);
    power_race_case(32'h3, 0, 1);
    power_race_case(32'h1, 4, 1);
    power_race_case(32'h3, 2, 2);
    power_race_case(32'h3, 2, 3);
    power_race_case(32'h1, 5, 2);
    power_race_case(32'h1, 3, 3);
    power_race_case(32'h3, 2, -1);
    power_race_case(32'h1, 0, -1);
    power_race_case(32'h3, 4, -2);
    power_cycle_credits(32'h1, 1'b0);
    power_cycle_credits(32'h3, 1'b0);
    power_cycle_credits(32'h1, 1'b1);
    power_cycle_credits(32'h3, 1'b1);
    power_keep_case(32'h2, -1);
    power_keep_case(32'h0, -1);
    power_keep_case(32'h1, 0);

    // A power-down whose clamp waits for a blocked drain
    slices = '{2, 4};
    run_stripes(slices, 1'b0);
    while (outstanding[2].size() + outstanding[4].size() != 0) begin
      @(negedge clk);
    end
    ready_percent = 0;
    wait_cycles(300);
    commands = '{command(TARGET_TOP, 8'h00, 32'h3)};
    id = queue_config(commands);
    wait_cycles(600);
    if (config_beats[id].done) begin
      fail("clamp applied while a slice still had parity to drain");
    end
    ready_percent = 70;
    wait_config(id);
    wait_quiet();

    // Beats to clamped slices and to destination 6 are dropped and counted
    queue_free_beats(1, 5);
    queue_free_beats(4, 3);
    queue_free_beats(DEST_DROP, 2);
    wait_quiet();
    wait_cycles(100);
    tap_check_drop_count("while clamped");

    // Enough beats for clamped slices to take their count to the top, where
    // it stays
    queue_clamped_flood(65536 - drop_clamped_expected + random_range(1, 600));
    wait_quiet();
    wait_cycles(100);
    tap_check_drop_count("after the clamped count saturated");

    // Power-up in one beat, with a PDU to every slice from the first cycle
    // that a credit allows. No slot is open yet, so each verdict fails.
    credit_response = 1;
    send_percent = 100;
    round_robin = 1'b1;
    earliest = -1;
    for (int s = 0; s < SLICES; s++) begin
      early[s] = queue_pdu(s, make_pdu(new_ttag(), 0, random_range(100, 300)));
    end
    power_up(1'b0);
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      if (early[s].first_cycle < first_release_pulse[s] || early[s].first_cycle > first_release_pulse[s] + SLICES) begin
        fail($sformatf("slice %0d PDU sent in cycle %0d, first credit in cycle %0d", s, early[s].first_cycle,
                       first_release_pulse[s]));
      end
      if (early[s].first_cycle == first_release_pulse[s]) begin
        earliest = s;
      end
    end
    if (earliest < 0) begin
      fail("no PDU went out in the first cycle after clamp release");
    end else begin
      $display("NOTE slice %0d took a PDU in the first cycle after clamp release", earliest);
    end

    // Normal operation after the power cycle, with reset coefficients
    credit_response = 0;
    round_robin = 1'b0;
    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b1);
    wait_quiet();
  endtask

  // A one-beat PDU to slice s and a beat whose POWER write applies the clamp,
  // lead cycles apart, the PDU first unless lead is negative. A PDU sent
  // before the POWER beat must reach its slice whole and be answered, since
  // the clamp waits for it. One sent after it is answered, or dropped and
  // counted. The release returns four credits to each slice and no more.
  task automatic power_race_case(logic [31:0] power, int s, int lead);
    int          slices[$];
    int          slot;
    logic [15:0] ttag;
    pdu_record   record;
    logic [63:0] commands[$];
    int          id;
    int          first;
    int          second;
    int          mark[SLICES];
    int          distance;
    string       name;

    distance = (lead > 0) ? lead : -lead;
    name = $sformatf("PDU to slice %0d in cycle %0d, POWER = 0x%0h in cycle %0d", s, (lead > 0) ? 0 : distance,
                     power, (lead > 0) ? distance : 0);
    slices = '{s};
    open_slots(slices, 1);
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_use[s][i] == BENCH_OPEN) begin
        slot = i;
      end
    end
    ttag = slot_tag[s][slot];

    // Both beats held, then let go lead cycles apart
    hold_dest[s] = 1'b1;
    hold_dest[DEST_CONFIG] = 1'b1;
    record = queue_pdu(s, make_pdu(ttag, 0, 28, 1'b0));
    commands = '{command(TARGET_TOP, 8'h00, power)};
    id = queue_config(commands);
    first = (lead > 0) ? s : DEST_CONFIG;
    second = (lead > 0) ? DEST_CONFIG : s;
    power_race = 1'b1;
    @(negedge clk);
    hold_dest[first] = 1'b0;
    wait_cycles(distance);
    hold_dest[second] = 1'b0;
    wait_config(id);
    if (config_beats[id].sent_cycle - record.first_cycle != lead) begin
      fail($sformatf("%s: the beats went %0d cycles apart", name, config_beats[id].sent_cycle - record.first_cycle));
    end
    for (int d = 0; d < SLICES; d++) begin
      mark[d] = pulse_count[d];
    end

    // Release, and time for a late verdict or credit
    commands = '{command(TARGET_TOP, 8'h00, 32'h0)};
    id = queue_config(commands);
    wait_config(id);
    wait_cycles(200);
    power_race = 1'b0;

    if (!record.seen) begin
      foreach (outstanding[s][i]) begin
        if (outstanding[s][i] == record) begin
          outstanding[s].delete(i);
          break;
        end
      end
      if (lead > 0) begin
        fail($sformatf("%s: the PDU has no verdict", name));
      end else begin
        drop_clamped_expected++;
      end
    end else if (!record.passed) begin
      fail($sformatf("%s: the PDU was answered with a fail", name));
    end
    for (int d = 0; d < SLICES; d++) begin
      if (pulse_count[d] - mark[d] != SLICE_CREDITS) begin
        fail($sformatf("%s: slice %0d returned %0d credits at the release, expected %0d", name, d,
                       pulse_count[d] - mark[d], SLICE_CREDITS));
      end
    end
    tap_check_drop_count(name);

    // The slot is closed again, if the slice reset has not freed it
    commands = '{slot_command(s, slot, ttag, 1, 1'b0)};
    id = queue_config(commands);
    wait_config(id);
    slot_use[s][slot] = BENCH_FREE;
    wait_quiet();
  endtask

  // POWER writes that apply and release the clamp, in one beat or in two.
  // The sender drops its slice credits at the configuration credit of the
  // beat that applies the clamp and regains four per slice from the release
  // pulses (interface datasheet, section 3.1). It must then hold four per
  // slice, and a PDU to every slice must be answered.
  task automatic power_cycle_credits(logic [31:0] power, bit two_beats);
    logic [63:0] commands[$];
    int          id;
    int          mark[SLICES];
    string       name;
    string       held;
    bit          short;
    pdu_record   record;

    name = $sformatf("POWER = 0x%0h then 0x0 in one beat", power);
    if (two_beats) begin
      name = $sformatf("POWER = 0x%0h and 0x0 in two beats", power);
    end
    for (int d = 0; d < SLICES; d++) begin
      mark[d] = pulse_count[d];
    end
    if (two_beats) begin
      commands = '{command(TARGET_TOP, 8'h00, power)};
      id = queue_config(commands);
      commands = '{command(TARGET_TOP, 8'h00, 32'h0)};
      id = queue_config(commands);
    end else begin
      commands = '{command(TARGET_TOP, 8'h00, power), command(TARGET_TOP, 8'h00, 32'h0)};
      id = queue_config(commands);
    end
    wait_config(id);
    wait_cycles(100);

    held = "";
    short = 1'b0;
    for (int d = 0; d < SLICES; d++) begin
      held = {held, $sformatf(" %0d", credits_held(d))};
      if (credits_held(d) != SLICE_CREDITS) begin
        short = 1'b1;
      end
      if (pulse_count[d] - mark[d] != SLICE_CREDITS) begin
        fail($sformatf("%s: slice %0d returned %0d credits at the release, expected %0d", name, d,
                       pulse_count[d] - mark[d], SLICE_CREDITS));
      end
    end

    // A sender left without credits gets them back through a power cycle in
    // two beats, so that the run goes on.
    if (short) begin
      fail($sformatf("%s: the sender holds slice credits%s, expected %0d each", name, held, SLICE_CREDITS));
      power_race = 1'b1;
      commands = '{command(TARGET_TOP, 8'h00, 32'h3)};
      id = queue_config(commands);
      wait_config(id);
      power_race = 1'b0;
      commands = '{command(TARGET_TOP, 8'h00, 32'h0)};
      id = queue_config(commands);
      wait_config(id);
    end

    for (int d = 0; d < SLICES; d++) begin
      record = queue_pdu(d, make_pdu(new_ttag(), 0, 28, 1'b0));
    end
    wait_quiet();
  endtask

  // POWER writes that leave SLICE_RESET clear keep each slice's state
  // (interface datasheet, section 7.2): with the clamp released, SLICE_RESET
  // = 1 is ignored, and a clamp applied and released without it resets
  // nothing. A slot opened in every slice before the write still takes its
  // k = 1 stripe after it, and the stripe must pass.
  task automatic power_keep_case(logic [31:0] first, int second);
    int          slices[$];
    logic [63:0] commands[$];
    int          id;

    slices = '{0, 1, 2, 3, 4, 5};
    open_slots(slices, 1);
    commands = '{command(TARGET_TOP, 8'h00, first)};
    if (second >= 0) begin
      commands.push_back(command(TARGET_TOP, 8'h00, 32'(second)));
      step($sformatf("POWER = 0x%0h then 0x%0h in one beat, slots open", first, second));
    end else begin
      step($sformatf("POWER = 0x%0h with the clamp released, slots open", first));
    end
    id = queue_config(commands);
    wait_config(id);
    foreach (slices[i]) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_use[slices[i]][slot] == BENCH_OPEN) begin
          queue_stripe(slices[i], slot, 1'b1);
        end
      end
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Configuration order
  // ==========================================================================

  task automatic test_config();
    int          id;
    int          slices[$];
    int          slot;
    logic [63:0] commands[$];
    pdu_record   record;
    logic [15:0] ttag;
    logic [15:0] stale_ttag;
    int          datao_list[$];
    int          datal_list[$];

    watchdog_cycles = 80000;
    credit_response = 1;
    ready_percent = 75;
    power_on_reset(16, 25.0);
    power_up(1'b0);

    // Coefficients for all slices, one slice apart, and writes that must
    // have no effect: skipped, unlisted, or cut short by tkeep.
    commands.delete();
    for (int i = 0; i < STRIPS; i++) begin
      commands.push_back(command(TARGET_ALL, 8'(i), 32'(random_word())));
    end
    commands.push_back(command(3, 8'h01, 32'(random_word())));
    commands.push_back(no_command());
    commands.push_back(command(TARGET_ALL, 8'h0A, 32'(random_word())));
    commands.push_back(command(TARGET_ALL, 8'h14, 32'h8001_0000 | 32'(random_word() % 65536)));
    commands.push_back(command(TARGET_TOP, 8'h05, 32'h3));
    commands.push_back(command(TARGET_ALL, 8'h02, 32'(random_word())));
    id = queue_config(commands, random_range(1, 7));
    wait_config(id);

    // A PDU sent in the first cycle after its slot write's credit passes.
    for (int s = 0; s < SLICES; s++) begin
      slot_use[s][0] = BENCH_OPEN;
      slot_tag[s][0] = new_ttag();
      slot_k[s][0] = 1;
      commands = '{slot_command(s, 0, slot_tag[s][0], 1, 1'b1)};
      id = queue_config(commands);
      record = queue_pdu(s, make_pdu(slot_tag[s][0], 0, STRIP_BYTES), RACE_NONE, id);
      slot_use[s][0] = BENCH_FULL;
      wait_config(id);
    end
    wait_quiet();

    // A PDU sent before its slot write returned may meet the slot closed.
    // Its verdict tells which, and the stripe is completed accordingly.
    for (int s = 0; s < SLICES; s++) begin
      slot = free_slot(s);
      slot_use[s][slot] = BENCH_OPEN;
      slot_tag[s][slot] = new_ttag();
      slot_k[s][slot] = 1;
      commands = '{slot_command(s, slot, slot_tag[s][slot], 1, 1'b1)};
      id = queue_config(commands);
      record = queue_pdu(s, make_pdu(slot_tag[s][slot], 0, 1024), RACE_OPEN);
      record.depends = id;
      record.open_addr = commands[0][47:40];
      record.open_data = commands[0][31:0];
      while (!record.seen) begin
        @(negedge clk);
      end
      $display("NOTE slice %0d PDU sent next to its slot write: %s", s, record.passed ? "pass" : "fail");
      if (!record.passed) begin
        record = queue_pdu(s, make_pdu(slot_tag[s][slot], 0, 1024));
      end
      record = queue_pdu(s, make_pdu(slot_tag[s][slot], 1024, 3072));
      slot_use[s][slot] = BENCH_FULL;
    end
    wait_quiet();
    $display("NOTE PDU sent next to its slot write: %0d passed, %0d failed", open_race_pass, open_race_fail);

    // Rewrites of an open slot and k out of range are ignored.
    slot = free_slot(1);
    ttag = new_ttag();
    commands = '{slot_command(1, slot, ttag, 0, 1'b1), slot_command(1, slot, ttag, 11, 1'b1),
                 plan_slot(1, slot, 1), slot_command(1, slot, ttag, 1, 1'b1)};
    id = queue_config(commands);
    wait_config(id);
    record = queue_pdu(1, make_pdu(ttag, 0, 64));
    queue_stripe(1, slot, 1'b1);
    wait_quiet();

    // Abort with PDUs in flight, then reopen the slot with the same TTAG.
    // Nothing accepted before the abort may reach the reopened slot.
    slot = free_slot(0);
    stale_ttag = new_ttag();
    commands = '{slot_command(0, slot, stale_ttag, 2, 1'b1)};
    id = queue_config(commands);
    wait_config(id);
    plan_stripe(2, 1'b1, datao_list, datal_list);
    for (int i = 0; i < datao_list.size() - 1; i++) begin
      record = queue_pdu(0, make_pdu(stale_ttag, datao_list[i], datal_list[i]), RACE_ABORT);
    end
    wait_cycles(random_range(50, 400));
    commands = '{slot_command(0, slot, stale_ttag, 2, 1'b0)};
    id = queue_config(commands);
    while (tx_queue[0].size() != 0) begin
      @(negedge clk);
    end
    wait_config(id);
    while (outstanding[0].size() != 0) begin
      @(negedge clk);
    end
    slot_use[0][slot] = BENCH_OPEN;
    slot_tag[0][slot] = stale_ttag;
    slot_k[0][slot] = 1;
    commands = '{slot_command(0, slot, stale_ttag, 1, 1'b1)};
    id = queue_config(commands);
    wait_config(id);
    queue_stripe(0, slot, 1'b1);

    // An abort of a FREE slot is ignored.
    slot = free_slot(2);
    commands = '{slot_command(2, slot, new_ttag(), 1, 1'b0)};
    id = queue_config(commands);
    wait_config(id);
    slices = '{2};
    run_stripes(slices, 1'b1);
    wait_quiet();

    // Every slot of every slice is opened, aborted and opened again with a
    // new TTAG in one beat, then filled and drained, then opened and filled
    // once more, so that each slot returns to FREE by abort and by drain.
    commands.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (slot = 0; slot < SLOTS; slot++) begin
        ttag = new_ttag();
        commands.push_back(slot_command(s, slot, ttag, 1, 1'b1));
        commands.push_back(slot_command(s, slot, ttag, 1, 1'b0));
        commands.push_back(plan_slot(s, slot, 1));
      end
    end
    id = queue_config(commands);
    wait_config(id);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (slot = 0; slot < SLOTS; slot++) begin
          if (round == 1) begin
            commands = '{plan_slot(s, slot, 1)};
            id = queue_config(commands);
          end
          queue_stripe(s, slot, 1'b1, round == 1 ? id : -1);
        end
      end
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // Egress fairness
  // ==========================================================================

  task automatic check_fairness(string phase);
    int total[SLICES];
    int seen[SLICES];
    int start;
    int stop;
    int count[SLICES];
    int judged;

    foreach (total[s]) begin
      total[s] = 0;
      seen[s] = 0;
    end
    foreach (egress_order[i]) begin
      total[egress_order[i]]++;
    end

    // Judge only windows in which every slice still has beats waiting.
    start = -1;
    stop = egress_order.size();
    foreach (egress_order[i]) begin
      seen[egress_order[i]]++;
      if (start < 0) begin
        start = i;
        for (int s = 0; s < SLICES; s++) begin
          if (seen[s] < 2) begin
            start = -1;
          end
        end
      end
      if (seen[egress_order[i]] == total[egress_order[i]] - 2 && i < stop) begin
        stop = i;
      end
    end
    judged = 0;
    for (int i = start; i >= 0 && i + 12 <= stop; i++) begin
      foreach (count[s]) begin
        count[s] = 0;
      end
      for (int j = i; j < i + 12; j++) begin
        count[egress_order[j]]++;
      end
      foreach (count[s]) begin
        if (count[s] < 1 || count[s] > 3) begin
          fail($sformatf("%s: slice %0d got %0d of 12 egress beats from beat %0d", phase, s, count[s], i));
        end
      end
      judged++;
    end
    $display("NOTE fairness %s: %0d windows of 12 beats judged", phase, judged);
    if (judged < 100) begin
      fail($sformatf("%s: only %0d fairness windows", phase, judged));
    end
  endtask

  task automatic test_fairness();
    int          slices[$];
    pdu_record   record;
    rpe_pdu      pdu;

    watchdog_cycles = 50000;
    credit_response = 0;
    start_engine(1);

    // Every slice completes a stripe at about the same time, so all six
    // drain together and their verdicts meet at the status port.
    for (int round = 0; round < 2; round++) begin
      ready_percent = round == 0 ? 100 : 60;
      egress_order.delete();
      record_egress_order = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        queue_stripe(s, round, 1'b0);
      end
      wait_quiet();
      record_egress_order = 1'b0;
      check_fairness(round == 0 ? "egress always ready" : "egress ready 60%");
    end

    // Two slices with verdicts at the same time, many times
    ready_percent = 90;
    for (int i = 0; i < 8; i++) begin
      record = queue_pdu(2, make_pdu(new_ttag(), 0, 200, 1'b0));
      record = queue_pdu(5, make_pdu(new_ttag(), 0, 200, 1'b0));
      record = queue_pdu(0, make_pdu(slot_tag[0][2], 16 * random_range(0, 200), 48, 1'b0));
      record = queue_pdu(3, make_pdu(slot_tag[3][2], 16 * random_range(0, 200), 48, 1'b0));
    end
    wait_quiet();

    // Bursts of header-only packets into every slice, each failing with its
    // own TTAG and DATAO. Their verdicts meet at the status merge, so each
    // slice holds some back in its own verdict buffer.
    ready_percent = 100;
    for (int i = 0; i < 48; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        pdu = make_pdu(new_ttag(), 16 * random_range(0, 255), 16, 1'b0);
        pdu.packet_limit = MIN_PACKET;
        record = queue_pdu(s, pdu);
      end
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // MBIST, IDCODE and BYPASS
  // ==========================================================================

  task automatic test_mbist();
    logic [59:0] failed;
    logic [5:0]  done;
    int          slices[$];
    int          slot;
    logic [15:0] stale_ttag[SLICES];
    pdu_record   record;
    logic [63:0] commands[$];
    int          id;
    logic [127:0] value;

    watchdog_cycles = 60000;
    credit_response = 0;
    ready_percent = 85;
    power_on_reset(16, 25.0);

    // IDCODE is selected by Test-Logic-Reset, BYPASS by 1111 and unlisted codes
    tap_check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_check_bypass("with 1111");
    tap_instruction(4'b0110);
    tap_check_bypass("with 0110");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("with 0001");
    tap_reset_by_tms();
    tap_check_idcode("after five TMS ones");

    // Scans through Pause-IR and Pause-DR, and an instruction scan with no
    // shift, which loads the captured 0001 and so selects IDCODE
    tap_instruction_paused(IR_BYPASS);
    tap_check_bypass("with 1111 loaded through Pause-IR");
    tap_instruction_unshifted();
    tap_data_paused(32, random_range(1, 31), 128'(random_word()), value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h through Pause-DR after an unshifted instruction scan, expected %h", value[31:0], IDCODE_VALUE));
    end

    // A clamped slice reads as done and failed.
    tap_instruction(IR_MBIST_STAT);
    tap_mbist_status(done, failed);
    if (done !== 6'h3F || failed !== '1) begin
      fail($sformatf("MBIST_STAT done %b fail %h while clamped, expected all ones", done, failed));
    end

    // A stripe left open before MBIST
    power_up(1'b0);
    slices = '{0, 1, 2, 3, 4, 5};
    open_slots(slices, 2);
    for (int s = 0; s < SLICES; s++) begin
      stale_ttag[s] = slot_tag[s][0];
      record = queue_pdu(s, make_pdu(stale_ttag[s], STRIP_BYTES, random_range(16, 1024)));
    end
    wait_quiet();
    wait_cycles(600);

    // The request is shifted in through Pause-DR and reads back unchanged.
    tap_instruction_paused(IR_MBIST_CTRL);
    tap_data_paused(6, random_range(1, 5), 128'(6'h3F), value);
    if (value[5:0] !== 6'h00) begin
      fail($sformatf("MBIST_CTRL captured %b before the first request, expected 000000", value[5:0]));
    end
    tap_data(6, 128'(6'h3F), value);
    if (value[5:0] !== 6'h3F) begin
      fail($sformatf("MBIST_CTRL captured %b after a request through Pause-DR, expected 111111", value[5:0]));
    end
    tap_mbist_wait(6'h3F, 20, failed);
    if (failed !== '0) begin
      fail($sformatf("MBIST fail bits %h", failed));
    end
    tap_mbist_request(6'h00);
    for (int s = 0; s < SLICES; s++) begin
      model[s].clear();
      for (int slot_index = 0; slot_index < SLOTS; slot_index++) begin
        slot_use[s][slot_index] = BENCH_FREE;
      end
    end
    tap_mbist_wait(6'h00, 4, failed);
    if (failed !== '0) begin
      fail($sformatf("MBIST fail bits %h after the request was cleared", failed));
    end

    // The old slot is gone, and a new stripe in the same slot is clean.
    for (int s = 0; s < SLICES; s++) begin
      record = queue_pdu(s, make_pdu(stale_ttag[s], 0, 64));
    end
    wait_quiet();
    run_stripes(slices, 1'b1);
    wait_quiet();
    tap_check_drop_count("after MBIST");

    // Traffic that meets the start of MBIST
    watchdog_cycles = cycle + 250000;
    mbist_traffic_cases();
  endtask

  // ==========================================================================
  // Traffic that meets the start of MBIST
  // ==========================================================================

  // PDUs to an open k = 1 slot reach the slice while its MBIST request
  // crosses into clk (interface sections 6.2 and 11.2). The sender holds its
  // credits as usual, so beats wait behind in_ready. Each such PDU must get
  // one verdict, in order, under its own TTAG and DATAO: a pass before MBIST
  // or a fail after it, once the slot table is clear (RACE_MBIST leaves the
  // pass bit to the slice and checks the rest). tap_update_event comes one
  // tck period, about 21 cycles, before the update edge.
  //
  // MBIST_BURST: eight PDUs of 40 data bytes queued lead cycles after the
  //   event of the request's data scan, so that lead moves the update
  //   through the burst.
  // MBIST_STREAM: twenty-four PDUs of 16 data bytes queued lead cycles
  //   after the data scan starts. Each takes four sub-beats and the slice
  //   spends longer on a PDU than that, so when the update meets the stream
  //   the slice still holds whole PDUs that it has taken and not answered.
  // MBIST_DRAIN: a full strip in a second slot, whose drain waits while
  //   egr_tready is low, from before the request until lead cycles after
  //   its event. MBIST must wait for the drain, so every parity word of the
  //   strip leaves, and the eight PDUs queued after the request are answered
  //   after the clear.
  localparam int MBIST_BURST  = 0;
  localparam int MBIST_STREAM = 1;
  localparam int MBIST_DRAIN  = 2;

  task automatic mbist_traffic_case(int s, int lead, int kind);
    int          slices[$];
    int          slot;
    int          strip_slot;
    int          rate;
    int          waited;
    logic [15:0] ttag;
    pdu_record   record;
    logic [59:0] failed;
    logic [127:0] unused;

    slices = '{s};
    open_slots(slices, 1);
    strip_slot = -1;
    if (kind == MBIST_DRAIN) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_use[s][i] == BENCH_OPEN) begin
          strip_slot = i;
        end
      end
      open_slots(slices, 1);
    end
    slot = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_use[s][i] == BENCH_OPEN && i != strip_slot) begin
        slot = i;
      end
    end
    ttag = slot_tag[s][slot];
    tap_instruction(IR_MBIST_CTRL);
    if (kind == MBIST_BURST) begin
      fork
        tap_data(6, 128'(6'(1 << s)), unused);
        begin
          @(tap_update_event);
          #(real'(lead) * period_ns + 0.11);
          for (int i = 0; i < 8; i++) begin
            record = queue_pdu(s, make_pdu(ttag, 256 * i, 40, 1'b0), RACE_MBIST);
          end
        end
      join
    end else if (kind == MBIST_STREAM) begin
      fork
        tap_data(6, 128'(6'(1 << s)), unused);
        begin
          #(real'(lead) * period_ns + 0.11);
          for (int i = 0; i < 24; i++) begin
            record = queue_pdu(s, make_pdu(ttag, 160 * i, 16, 1'b0), RACE_MBIST);
          end
        end
      join
    end else begin
      rate = ready_percent;
      ready_percent = 0;
      queue_stripe(s, strip_slot, 1'b0);
      waited = 0;
      while (outstanding[s].size() != 0 && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      fork
        tap_data(6, 128'(6'(1 << s)), unused);
        begin
          @(tap_update_event);
          wait_cycles(lead);
          ready_percent = rate;
        end
      join
      for (int i = 0; i < 8; i++) begin
        record = queue_pdu(s, make_pdu(ttag, 256 * i, 40, 1'b0), RACE_MBIST);
      end
    end
    tap_mbist_wait(6'(1 << s), 12, failed);
    if (failed !== '0) begin
      fail($sformatf("MBIST fail bits %h with traffic at lead %0d", failed, lead));
    end
    tap_mbist_request(6'h00);
    tap_mbist_wait(6'h00, 4, failed);
    wait_quiet();
    model[s].clear();
    for (int i = 0; i < SLOTS; i++) begin
      slot_use[s][i] = BENCH_FREE;
    end
  endtask

  // Each case on one slice of the powered-up top
  task automatic mbist_traffic_cases();
    int s;

    s = random_range(0, SLICES - 1);
    $display("NOTE MBIST with traffic on slice %0d", s);
    for (int lead = 0; lead < 8; lead++) begin
      mbist_traffic_case(s, lead, MBIST_BURST);
    end
    for (int trial = 0; trial < 6; trial++) begin
      mbist_traffic_case(s, random_range(150, 200), MBIST_STREAM);
    end
    mbist_traffic_case(s, 40, MBIST_DRAIN);
    mbist_traffic_case(s, 400, MBIST_DRAIN);
  endtask

  // The cases alone; test=mbist runs them too.
  task automatic test_mbist_traffic();
    int slices[$];

    watchdog_cycles = 400000;
    credit_response = 1;
    ready_percent = 100;
    power_on_reset(12, 20.0);
    power_up(1'b0);
    mbist_traffic_cases();
    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b0);
    wait_quiet();
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic test_reset_core();
    int        slices[$];
    logic [127:0] unused;

    watchdog_cycles = 70000;
    credit_response = 0;
    ready_percent = 70;
    start_engine(1);
    tap_instruction(IR_BYPASS);

    // Mid-traffic with the slices on
    for (int s = 0; s < SLICES; s++) begin
      queue_stripe(s, 0, 1'b1);
      queue_stripe(s, 1, 1'b1);
    end
    queue_free_beats(DEST_DROP, 5);
    wait_cycles(random_range(300, 1500));
    credit_response = 1;
    core_reset(random_range(8, 40), 1'b1);
    finish_power_up(power_up_pending);
    tap_check_bypass("after rst_n alone");
    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b1);
    wait_quiet();
    tap_check_drop_count("after rst_n");

    // With the slices off
    power_down();
    wait_cycles(50);
    core_reset(random_range(8, 40));
    wait_cycles(400);
    power_up(1'b0);
    credit_response = 0;
    run_stripes(slices, 1'b1);
    wait_quiet();
  endtask

  // ==========================================================================
  // TAP reset alone, in the middle of MBIST
  // ==========================================================================

  task automatic test_reset_tap();
    logic [59:0] failed;
    int          slices[$];

    watchdog_cycles = 60000;
    credit_response = 0;
    ready_percent = 80;
    start_engine(1);

    // Slices 0 to 4 in MBIST, slice 5 carrying traffic
    for (int s = 0; s < 5; s++) begin
      model[s].clear();
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_use[s][slot] = BENCH_FREE;
      end
    end
    tap_mbist_request(6'h1F);
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_stripe(5, slot, 1'b1);
    end
    wait_cycles(random_range(800, 3500));
    tap_reset(20.0);
    tap_idle();
    tap_check_idcode("in the first TCK after trst_n");
    tap_mbist_wait(6'h00, 4, failed);
    if (failed !== '0) begin
      fail($sformatf("MBIST fail bits %h after trst_n", failed));
    end
    wait_quiet();

    // Every slice works afterwards.
    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b1);
    wait_quiet();
  endtask

  // ==========================================================================
  // Resets at their minimum lengths, alone and together
  // ==========================================================================

  task automatic test_reset_min();
    int        slices[$];
    int        mode;
    int        offset;
    pdu_record record;

    watchdog_cycles = 90000;
    credit_response = 0;
    ready_percent = 75;

    // From the power-on state, both at their minimum together
    power_on_reset(8, 20.0);
    power_up(1'b0);
    slices = '{0, 1, 2, 3, 4, 5};
    open_slots(slices, 1);

    for (int iteration = 0; iteration < 6; iteration++) begin
      mode = iteration % 3;
      for (int s = 0; s < SLICES; s++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_use[s][slot] == BENCH_OPEN && random_word() % 2 == 0) begin
            queue_stripe(s, slot, 1'b1);
          end
        end
      end
      queue_free_beats(DEST_DROP, random_range(0, 4));
      wait_cycles(random_range(50, 900));
      credit_response = 1;
      offset = random_range(0, 30);
      $display("NOTE reset iteration %0d: %s", iteration, mode == 0 ? "rst_n" : mode == 1 ? "trst_n" : "both");
      case (mode)
        0: core_reset(8, 1'b1);
        1: tap_reset(20.0);
        default: begin
          fork
            core_reset(8, 1'b1);
            begin
              #(real'(offset) * period_ns);
              tap_reset(20.0);
            end
          join
        end
      endcase
      if (mode != 0) begin
        tap_idle();
        tap_check_idcode("in the first TCK after trst_n");
      end
      if (mode != 1) begin
        finish_power_up(power_up_pending);
      end
      credit_response = 0;
      open_slots(slices, 1);
      wait_quiet();
    end
    run_stripes(slices, 1'b1);
    wait_quiet();
  endtask

  // ==========================================================================
  // Resets in each cycle of an MBIST request crossing and of a configuration
  // beat
  // ==========================================================================

  task automatic sweep_check_slice(int s);
    int          slot;
    int          slices[$];
    pdu_record   record;
    logic [63:0] commands[$];
    int          id;

    slices = '{s};
    open_slots(slices, 1);
    slot = -1;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_use[s][i] == BENCH_OPEN) begin
        slot = i;
      end
    end
    record = queue_pdu(s, make_pdu(slot_tag[s][slot], 16 * random_range(0, 250), 96));
    wait_quiet();
    commands = '{slot_command(s, slot, slot_tag[s][slot], 1, 1'b0)};
    id = queue_config(commands);
    wait_config(id);
    slot_use[s][slot] = BENCH_FREE;
  endtask

  task automatic test_reset_sweep();
    logic [59:0] failed;
    int          s;
    int          slices[$];
    logic [63:0] commands[$];
    int          id;

    watchdog_cycles = 150000;
    credit_response = 1;
    ready_percent = 100;
    power_on_reset(12, 20.0);
    power_up(1'b0);
    s = random_range(0, SLICES - 1);
    $display("NOTE sweep on slice %0d", s);

    // rst_n starts 0 to 7 cycles after the request's update. The request
    // stays set, so MBIST runs once the slices leave reset.
    for (int offset = 0; offset < 8; offset++) begin
      fork
        tap_mbist_request(6'(1 << s));
        begin
          @(tap_update_event);
          #(real'(offset) * period_ns + 0.13);
          rst_n = 1'b0;
          repeat (8) begin
            @(posedge clk);
          end
          #(period_ns * 0.41);
          rst_n = 1'b1;
          power_up_pending = queue_power_up(1'b0);
        end
      join
      finish_power_up(power_up_pending);
      tap_mbist_wait(6'(1 << s), 12, failed);
      if (failed !== '0) begin
        fail($sformatf("MBIST fail bits %h after rst_n at offset %0d", failed, offset));
      end
      tap_mbist_request(6'h00);
      tap_mbist_wait(6'h00, 4, failed);
      model[s].clear();
      sweep_check_slice(s);
    end

    // trst_n starts 0 to 7 cycles after the request's update and clears it.
    for (int offset = 0; offset < 8; offset++) begin
      fork
        tap_mbist_request(6'(1 << s));
        begin
          @(tap_update_event);
          #(real'(offset) * period_ns + 0.29);
          tms = 1'b0;
          trst_n = 1'b0;
        end
      join
      #(20.0);
      trst_n = 1'b1;
      tap_idle();
      tap_check_idcode("after trst_n in a crossing");
      wait_cycles(400);
      tap_mbist_wait(6'h00, 4, failed);
      model[s].clear();
      sweep_check_slice(s);
    end

    // rst_n starts 0 to 23 cycles after a beat of eight commands to unused
    // top addresses goes out, so that it meets each of the beat's commands
    // and each cycle before its configuration credit. After each reset the
    // top returns exactly its two configuration credits (interface
    // datasheet, section 3.1) and the power-up beat completes.
    for (int offset = 0; offset < 24; offset++) begin
      commands.delete();
      for (int c = 0; c < 8; c++) begin
        commands.push_back(command(TARGET_TOP, 8'(1 + c), random_word()));
      end
      id = queue_config(commands);
      while (config_beats[id].sent_cycle == 0) begin
        @(negedge clk);
      end
      wait_cycles(offset);
      #(period_ns * 0.13);
      rst_n = 1'b0;
      repeat (8) begin
        @(posedge clk);
      end
      #(period_ns * 0.41);
      rst_n = 1'b1;
      power_up_pending = queue_power_up(1'b0);
      finish_power_up(power_up_pending);
    end

    slices = '{0, 1, 2, 3, 4, 5};
    run_stripes(slices, 1'b0);
    wait_quiet();
  endtask

  // ==========================================================================
  // Dropped beats and failing PDUs
  // ==========================================================================

  task automatic queue_bad_pdus(int s, int slot);
    rpe_pdu    pdu;
    pdu_record record;
    logic [15:0] ttag;
    int        k;

    ttag = slot_tag[s][slot];
    k = slot_k[s][slot];
    for (int kind = 0; kind < 13; kind++) begin
      pdu = make_pdu(ttag, 16 * random_range(0, 200), random_range(16, 400));
      case (kind)
        0:  pdu.bad_digest = 1'b1;
        1:  pdu.pdu_type = 8'h05;
        2:  pdu.flags = 8'h01;
        3:  pdu.hlen = 8'd25;
        4:  pdu.pdo = 8'd40;
        5:  pdu.pdo = 8'd16;
        6:  begin
          pdu.plen_forced = 1'b1;
          pdu.plen_value = pdu.plen() + 32'd16;
        end
        7:  pdu.fill_random(0);
        8:  begin
          pdu.datao = 32'd0;
          pdu.fill_random(4100);
        end
        9:  pdu.datao = 32'(STRIP_BYTES - 32);
        10: pdu.datao = pdu.datao + 32'd8;
        11: pdu.datao = 32'(k * STRIP_BYTES);
        default: pdu.ttag = new_ttag();
      endcase
      if (kind == 9) begin
        pdu.fill_random(64);
      end
      record = queue_pdu(s, pdu);
    end

    // A packet shorter than 32 bytes
    pdu = make_pdu(ttag, 0, 16, 1'b0);
    pdu.packet_limit = random_range(1, 31);
    record = queue_pdu(s, pdu);

    // A packet cut short of its PLEN
    pdu = make_pdu(ttag, 0, 200);
    pdu.packet_limit = 120;
    record = queue_pdu(s, pdu);

    // A packet of more than 511 sub-beats, past the top of the slice's
    // sub-beat count, with a PLEN that matches its header fields
    if (slot == 0) begin
      pdu = make_pdu(ttag, 0, STRIP_BYTES);
      pdu.plen_forced = 1'b1;
      pdu.plen_value = pdu.plen();
      repeat (STRIP_BYTES + random_range(100, 300)) begin
        pdu.payload.push_back(8'(random_word()));
      end
      record = queue_pdu(s, pdu);
    end
  endtask

  task automatic test_errors();
    int slices[$];

    watchdog_cycles = 60000;
    credit_response = 0;
    ready_percent = 60;
    send_percent = 85;
    start_engine(1);

    for (int s = 0; s < SLICES; s++) begin
      queue_bad_pdus(s, 0);
      queue_stripe(s, 0, 1'b1);
      queue_bad_pdus(s, 1);
      queue_free_beats(DEST_DROP, random_range(3, 12));
    end
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      queue_stripe(s, 1, 1'b1);
    end
    wait_quiet();
    wait_cycles(100);
    tap_instruction(IR_IDCODE);
    tap_check_drop_count("after mixed traffic");
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic test_random();
    int          slices[$];
    int          id;
    logic [63:0] commands[$];
    int          rounds;

    watchdog_cycles = 60000;
    credit_response = 0;
    send_percent = random_range(60, 100);
    ready_percent = random_range(40, 100);
    power_on_reset(random_range(8, 30), 20.0 + real'(random_range(0, 40)));
    power_up(random_word() % 2 == 0);

    commands.delete();
    for (int i = 0; i < STRIPS; i++) begin
      commands.push_back(command(random_range(0, 6), 8'(i), 32'(random_word())));
    end
    id = queue_config(commands);
    wait_config(id);

    // Each slice's slot writes go out between the data beats of the
    // others, and its PDUs wait for their own write's credit.
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        commands.delete();
        for (int i = 0; i < 2; i++) begin
          if (free_slot(s) >= 0) begin
            commands.push_back(plan_slot(s, free_slot(s), random_range(1, 2)));
          end
        end
        commands.push_back(command(s, 8'h20 + 8'(random_range(0, 200)), random_word()));
        id = queue_config(commands);
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_use[s][slot] == BENCH_OPEN) begin
            queue_stripe(s, slot, 1'b1, id);
          end
        end
        queue_free_beats(DEST_DROP, random_range(0, 3));
      end
      wait_quiet();
    end
    tap_instruction(IR_IDCODE);
    tap_check_drop_count("after random traffic");
  endtask

endmodule
