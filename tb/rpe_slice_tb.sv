// ============================================================================
// rpe_slice_tb.sv
// Self-checking testbench of the Emden-RPE slice
// ============================================================================

module rpe_slice_tb;

  import rpe_model_pkg::*;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  real     period_ns;
  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  longint  cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [15:0]  in_keep = '0;
  logic         in_last = 1'b0;

  logic         cfg_valid = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_data = '0;

  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [127:0] drn_data;
  logic         drn_last;
  logic         drn_parity;
  logic [15:0]  drn_ttag;

  logic         vrd_valid;
  logic         vrd_ready = 1'b0;
  logic         vrd_pass;
  logic [15:0]  vrd_ttag;
  logic [15:0]  vrd_datao;

  logic         idle;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic [2:0]   scan_out;

`ifdef RPE_SLICE_LANES8
  rpe_slice #(
    .LANES (8)
  ) dut (
`else
  rpe_slice dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_last     (in_last),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .drn_valid   (drn_valid),
    .drn_ready   (drn_ready),
    .drn_data    (drn_data),
    .drn_last    (drn_last),
    .drn_parity  (drn_parity),
    .drn_ttag    (drn_ttag),
    .vrd_valid   (vrd_valid),
    .vrd_ready   (vrd_ready),
    .vrd_pass    (vrd_pass),
    .vrd_ttag    (vrd_ttag),
    .vrd_datao   (vrd_datao),
    .idle        (idle),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (3'b000),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reference model and error count
  // ==========================================================================

  rpe_slice_model model = new();

  int     errors = 0;
  logic   check_enable = 1'b0;
  string  test_name;
  int     seed;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Sender on the input port
  // ==========================================================================

  // A packet waits in tx_queue until not_before. The model judges it when its
  // first sub-beat is presented, which is when the slice parses its header.
  class tx_item;
    byte_queue_t bytes;
    longint      not_before;
    logic        measured;
  endclass

  tx_item  tx_queue[$];
  tx_item  tx_current;
  int      tx_index;
  int      in_rate = 100;
  logic    ready_previous = 1'b0;
  int      headers_sent = 0;
  longint  last_beat_cycles[$];
  longint  first_sub_beat_cycle = 0;
  longint  last_sub_beat_cycle = 0;
  logic    measured_flags[$];
  longint  last_activity = 0;

  always @(posedge clk) begin
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         allowed;

    // Transfer of the presented sub-beat
    if (in_valid) begin
      last_activity = cycle;
      if (in_last) begin
        last_beat_cycles.push_back(cycle);
        last_sub_beat_cycle = cycle;
        tx_current = null;
      end else begin
        tx_index++;
      end
    end

    // The sub-beat for the next cycle may go while in_ready was 1 in this
    // cycle or the one before, so a sender at its worst uses both cycles
    // after in_ready falls.
    allowed = in_ready || ready_previous;
    ready_previous <= in_ready;

    if (!rst_n) begin
      tx_current = null;
      in_valid <= 1'b0;
    end else begin
      if (tx_current == null && tx_queue.size() > 0 && cycle >= tx_queue[0].not_before) begin
        tx_current = tx_queue.pop_front();
        tx_index = 0;
      end
      if (tx_current != null && allowed && $urandom_range(99, 0) < in_rate) begin
        sub_beat(tx_current.bytes, tx_index, data, keep, last);
        if (tx_index == 0) begin
          void'(model.receive(tx_current.bytes));
          measured_flags.push_back(tx_current.measured);
          header_cycles.push_back(cycle);
          first_sub_beat_cycle = cycle + 1;
          headers_sent++;
        end
        in_valid <= 1'b1;
        in_data  <= data;
        in_keep  <= keep;
        in_last  <= last;
      end else begin
        in_valid <= 1'b0;
        in_data  <= {4{$urandom}};
        in_keep  <= 16'($urandom);
        in_last  <= 1'($urandom);
      end
    end
  end

  function automatic logic sender_empty();
    return tx_current == null && tx_queue.size() == 0;
  endfunction

  // ==========================================================================
  // Configuration writes
  // ==========================================================================

  // Writes leave one per cycle. After a reset they wait for in_ready, because
  // the slice takes no write while its logic is still in reset. A test can
  // hold the queue until cfg_not_before, and can keep a write from the model
  // when the slice may take it either way.
  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
    logic        modelled;
  } cfg_write_t;

  cfg_write_t cfg_queue[$];
  longint     cfg_cycle[256];
  longint     last_cfg_cycle = 0;
  longint     cfg_not_before = 0;
  logic       cfg_wait_ready = 1'b0;

  initial begin
    foreach (cfg_cycle[a]) begin
      cfg_cycle[a] = 0;
    end
  end

  always @(posedge clk) begin
    cfg_write_t write;
    if (cfg_wait_ready && in_ready) begin
      cfg_wait_ready <= 1'b0;
    end
    if (rst_n && cfg_queue.size() > 0 && (!cfg_wait_ready || in_ready) && cycle >= cfg_not_before) begin
      write = cfg_queue.pop_front();
      cfg_valid <= 1'b1;
      cfg_addr  <= write.addr;
      cfg_data  <= write.data;
      if (write.modelled) begin
        model.cfg_write(write.addr, write.data);
      end
      cfg_cycle[write.addr] = cycle + 1;
      last_cfg_cycle = cycle + 1;
    end else begin
      cfg_valid <= 1'b0;
      cfg_addr  <= 8'($urandom);
      cfg_data  <= $urandom;
    end
  end

  function automatic void cfg_write(logic [7:0] addr, logic [31:0] data, logic modelled = 1'b1);
    cfg_write_t write;
    write.addr = addr;
    write.data = data;
    write.modelled = modelled;
    cfg_cycle[addr] = 64'h7FFF_FFFF_FFFF_0000;
    cfg_queue.push_back(write);
  endfunction

  task automatic cfg_flush();
    while (cfg_queue.size() > 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  function automatic logic [31:0] slot_word(logic open, int k, logic [15:0] ttag);
    return {open, 11'h000, 4'(k), ttag};
  endfunction

  // A write is in the slot table within four cycles, so a packet that depends
  // on it starts five cycles after it.
  localparam int CFG_SETTLE = 5;

  // ==========================================================================
  // Receivers on the verdict and drain ports
  // ==========================================================================

  // Each ready runs as stretches of 1 and stop bursts of random length.
  int vrd_stop_pct = 0;
  int vrd_stop_max = 1;
  int drn_stop_pct = 0;
  int drn_stop_max = 1;
  int vrd_stop_left = 0;
  int drn_stop_left = 0;

  always @(posedge clk) begin
    if (vrd_stop_left > 0) begin
      vrd_stop_left--;
      vrd_ready <= 1'b0;
    end else if ($urandom_range(99, 0) < vrd_stop_pct) begin
      vrd_stop_left = $urandom_range(vrd_stop_max, 1) - 1;
      vrd_ready <= 1'b0;
    end else begin
      vrd_ready <= 1'b1;
    end

    if (drn_stop_left > 0) begin
      drn_stop_left--;
      drn_ready <= 1'b0;
    end else if ($urandom_range(99, 0) < drn_stop_pct) begin
      drn_stop_left = $urandom_range(drn_stop_max, 1) - 1;
      drn_ready <= 1'b0;
    end else begin
      drn_ready <= 1'b1;
    end
  end

  // Verdicts
  longint verdict_cycles[$];
  int     verdicts_seen = 0;
  int     latency_max = 0;
  logic   latency_check = 1'b0;

  always @(posedge clk) begin
    verdict_t expected;
    longint   last_beat;
    logic     measured;
    int       latency;

    if (check_enable && vrd_valid) begin
      last_activity = cycle;
      verdicts_seen++;
      if (model.verdicts_pending() == 0) begin
        fail($sformatf("verdict with none expected: pass %0b ttag %h datao %h", vrd_pass, vrd_ttag, vrd_datao));
      end else begin
        expected = model.next_verdict();
        if (vrd_pass !== expected.pass || vrd_ttag !== expected.ttag || vrd_datao !== expected.datao) begin
          fail($sformatf("verdict %0d: got pass %0b ttag %h datao %h, expected pass %0b ttag %h datao %h",
                         verdicts_seen, vrd_pass, vrd_ttag, vrd_datao, expected.pass, expected.ttag, expected.datao));
        end
      end

      // Latency from the last sub-beat at the pins
      if (last_beat_cycles.size() > 0) begin
        last_beat = last_beat_cycles.pop_front();
        latency = int'(cycle - last_beat);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency_check && latency > 6) begin
          fail($sformatf("verdict %0d came %0d cycles after the last sub-beat", verdicts_seen, latency));
        end
      end

      if (header_cycles.size() > 0) begin
        void'(header_cycles.pop_front());
      end
      if (measured_flags.size() > 0) begin
        measured = measured_flags.pop_front();
        if (measured) begin
          verdict_cycles.push_back(cycle);
        end
      end
    end
  end

  // Drain words
  int           drain_words_seen = 0;
  longint       drain_start_cycles[$];

  // In a race case the wrong words are counted, and the case reports the
  // first of them once, since a wrong stripe gives up to 512.
  logic         race_active = 1'b0;
  logic [15:0]  race_ttag = '0;
  int           race_ttag_words = 0;
  int           race_wrong_words = 0;
  string        race_first_wrong;

  function automatic void drain_mismatch(string message);
    if (!race_active) begin
      fail(message);
    end else begin
      race_wrong_words++;
      if (race_wrong_words == 1) begin
        race_first_wrong = message;
      end
    end
  endfunction

  always @(posedge clk) begin
    drain_word_t expected;

    if (check_enable && drn_valid) begin
      last_activity = cycle;
      drain_words_seen++;
      if (race_active && drn_ttag == race_ttag) begin
        race_ttag_words++;
      end
      if (model.drain_words_pending() == 0) begin
        drain_mismatch($sformatf("drain word with none expected: ttag %h parity %0b", drn_ttag, drn_parity));
      end else begin
        if (model.drain_position == 0) begin
          drain_start_cycles.push_back(cycle);
        end
        expected = model.next_drain_word();
        if (drn_data !== expected.data || drn_last !== expected.last
            || drn_parity !== expected.parity || drn_ttag !== expected.ttag) begin
          drain_mismatch($sformatf("drain word %0d: got ttag %h parity %0b last %0b data %h, expected ttag %h parity %0b last %0b data %h",
                                   drain_words_seen, drn_ttag, drn_parity, drn_last, drn_data,
                                   expected.ttag, expected.parity, expected.last, expected.data));
        end
      end
    end
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // No valid later than the second cycle after ready fell
  assert property (@(posedge clk) disable iff (cycle < 4 || !rst_n)
    vrd_valid |-> ($past(vrd_ready, 1) || $past(vrd_ready, 2)))
    else $error("vrd_valid more than two cycles after vrd_ready fell");

  assert property (@(posedge clk) disable iff (cycle < 4 || !rst_n)
    drn_valid |-> ($past(drn_ready, 1) || $past(drn_ready, 2)))
    else $error("drn_valid more than two cycles after drn_ready fell");

  // rst_n reaches the slice logic through two registers, so by the third
  // cycle of a reset the ports are closed.
  assert property (@(posedge clk) disable iff (cycle < 4)
    !$past(rst_n, 3) |-> (!in_ready && !vrd_valid && !drn_valid))
    else $error("slice port open while its logic is in reset");

  // Ready stays 0 while MBIST runs
  int mbist_high_cycles = 0;

  always @(posedge clk) begin
    if (mbist_start) begin
      mbist_high_cycles <= mbist_high_cycles + 1;
    end else begin
      mbist_high_cycles <= 0;
    end
  end

  assert property (@(posedge clk) disable iff (cycle < 4)
    (mbist_high_cycles >= 8) |-> (!in_ready && !vrd_valid && !drn_valid))
    else $error("slice port open while MBIST runs");

  // No fail bit may rise with fault-free SRAM models
  assert property (@(posedge clk) disable iff (cycle < 16)
    mbist_fail == 10'h000)
    else $error("mbist_fail %b with no SRAM fault", mbist_fail);

  // Known outputs once reset has acted
  assert property (@(posedge clk) disable iff (cycle < 16)
    !$isunknown({in_ready, vrd_valid, drn_valid, idle, mbist_done}))
    else $error("control output unknown");

  // ==========================================================================
  // Idle
  // ==========================================================================

  // The slice is busy from a few cycles after a header until the verdict,
  // and while parity is still due, so idle must be 0 then.
  longint header_cycles[$];
  logic   idle_check = 1'b1;
  logic   idle_reported = 1'b0;

  always @(posedge clk) begin
    logic due;
    due = (header_cycles.size() > 0 && cycle - header_cycles[0] >= 6)
       || (model.verdicts_pending() == 0 && model.drain_words_pending() > 0);
    if (check_enable && idle_check && due) begin
      if (idle && !idle_reported) begin
        fail("idle is 1 while a PDU is in flight or parity is still due");
        idle_reported <= 1'b1;
      end
    end else begin
      idle_reported <= 1'b0;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint cycle_limit = 200000;

  always @(posedge clk) begin
    if (mbist_start) begin
      last_activity = cycle;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      finish();
    end
    if (check_enable && !mbist_start && !(model.quiet() && sender_empty()) && cycle - last_activity > 4000) begin
      fail("watchdog: no transfer for 4000 cycles with work pending");
      finish();
    end
  end

  // ==========================================================================
  // PDU construction
  // ==========================================================================

  typedef enum int {
    FAULT_NONE,
    FAULT_DIGEST,
    FAULT_TYPE,
    FAULT_FLAGS,
    FAULT_HLEN,
    FAULT_PDO_ALIGN,
    FAULT_PDO_LOW,
    FAULT_PDO_HIGH,
    FAULT_PLEN_FIELD,
    FAULT_PACKET_LONG,
    FAULT_PACKET_SHORT,
    FAULT_DATAL_ZERO,
    FAULT_DATAL_HIGH,
    FAULT_CROSSING,
    FAULT_DATAO_ALIGN,
    FAULT_STRIP,
    FAULT_TTAG,
    FAULT_TINY,
    FAULT_COUNT
  } fault_t;

  logic [15:0] unknown_ttag = 16'hDEAD;

  // Random PDO and header digest flag, so that data and digest start at
  // every alignment within a sub-beat.
  function automatic rpe_pdu new_pdu(logic [15:0] ttag, int strip, int offset, int length);
    rpe_pdu pdu;
    pdu = new();
    pdu.ttag  = ttag;
    pdu.cccid = 16'($urandom);
    pdu.datao = 32'(strip * STRIP_BYTES + offset);
    pdu.pdo   = 8'(16 * $urandom_range(15, 2));
    pdu.flags = $urandom_range(1, 0) ? (FLAG_DDGST | FLAG_HDGST) : FLAG_DDGST;
    pdu.fill_random(length);
    return pdu;
  endfunction

  function automatic void apply_fault(rpe_pdu pdu, fault_t fault, int k);
    case (fault)
      FAULT_DIGEST: begin
        pdu.bad_digest = 1'b1;
      end
      FAULT_TYPE: begin
        pdu.pdu_type = $urandom_range(1, 0) ? 8'h05 : 8'h07;
      end
      FAULT_FLAGS: begin
        pdu.flags = $urandom_range(1, 0) ? 8'h00 : FLAG_HDGST;
      end
      FAULT_HLEN: begin
        pdu.hlen = $urandom_range(1, 0) ? 8'd23 : 8'd25;
      end
      FAULT_PDO_ALIGN: begin
        pdu.pdo = 8'(16 * $urandom_range(14, 2) + 8);
      end
      FAULT_PDO_LOW: begin
        pdu.pdo = $urandom_range(1, 0) ? 8'd16 : 8'd24;
      end
      FAULT_PDO_HIGH: begin
        pdu.pdo = 8'd248;
      end
      FAULT_PLEN_FIELD: begin
        pdu.plen_forced = 1'b1;
        pdu.plen_value  = 32'(pdu.pdo) + pdu.datal + 32'd4 + ($urandom_range(1, 0) ? 32'd16 : -32'd1);
      end
      FAULT_PACKET_LONG: begin
        pdu.plen_forced = 1'b1;
        pdu.plen_value  = 32'(pdu.pdo) + pdu.datal + 32'd4;
        pdu.payload.push_back(8'($urandom));
      end
      FAULT_PACKET_SHORT: begin
        pdu.packet_limit = int'(pdu.pdo) + int'(pdu.datal) + 4 - $urandom_range(4, 1);
      end
      FAULT_DATAL_ZERO: begin
        pdu.fill_random(0);
      end
      FAULT_DATAL_HIGH: begin
        pdu.datao = pdu.datao & ~32'hFFF;
        pdu.fill_random(STRIP_BYTES + 1);
      end
      FAULT_CROSSING: begin
        pdu.datao = (pdu.datao & ~32'hFFF) | 32'hFF0;
        pdu.fill_random($urandom_range(64, 17));
      end
      FAULT_DATAO_ALIGN: begin
        pdu.datao = pdu.datao | 32'(4 * $urandom_range(3, 1));
      end
      FAULT_STRIP: begin
        pdu.datao = 32'($urandom_range(15, k) * STRIP_BYTES) | (pdu.datao & 32'hFF0);
      end
      FAULT_TTAG: begin
        pdu.ttag = unknown_ttag;
      end
      FAULT_TINY: begin
        pdu.packet_limit = $urandom_range(31, 1);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void send(rpe_pdu pdu, logic measured = 1'b0);
    tx_item item;
    item = new();
    item.bytes = pdu.build();
    item.not_before = last_cfg_cycle + CFG_SETTLE;
    item.measured = measured;
    tx_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Stripe engine
  // ==========================================================================

  // Each slot runs stripes one after another: open, send the pieces that
  // cover k strips exactly, wait for the drain, open again with a new TTAG.
  // Pieces start on a word and may overlap, so lengths of every size occur
  // while each strip still counts exactly 4096 bytes.
  typedef struct packed {
    logic [3:0]  strip;
    logic [11:0] offset;
    logic [12:0] length;
  } piece_t;

  typedef enum int {
    STRIPE_IDLE,
    STRIPE_FILLING,
    STRIPE_WAITING
  } stripe_state_t;

  stripe_state_t stripe_state[SLOTS];
  piece_t        stripe_pieces[SLOTS][$];
  logic [15:0]   stripe_ttag[SLOTS];
  int            stripe_k[SLOTS];
  int            stripe_age[SLOTS];
  int            stripe_serial = 0;
  logic [15:0]   next_ttag;

  // Settings of the current test
  int   engine_k_min = 10;
  int   engine_k_max = 10;
  int   engine_piece_max = STRIP_BYTES;
  int   engine_focus_pct = 100;
  int   engine_fault_pct = 0;
  int   engine_slots = SLOTS;
  logic engine_measure = 1'b0;

  function automatic void stripe_reset();
    for (int s = 0; s < SLOTS; s++) begin
      stripe_state[s] = STRIPE_IDLE;
      stripe_pieces[s].delete();
    end
  endfunction

  function automatic logic [15:0] take_ttag();
    logic [15:0] ttag;
    ttag = next_ttag;
    next_ttag = next_ttag + 16'd1 + 16'($urandom_range(7, 0));
    if (next_ttag == unknown_ttag) begin
      next_ttag = next_ttag + 16'd1;
    end
    return ttag;
  endfunction

  function automatic void make_pieces(int slot, int k);
    piece_t list[$];
    piece_t piece;
    int     remaining;
    int     length;
    int     index;

    for (int strip = 0; strip < k; strip++) begin
      remaining = STRIP_BYTES;
      while (remaining > 0) begin
        length = (engine_piece_max >= remaining) ? remaining : $urandom_range(engine_piece_max, 1);
        piece.strip  = 4'(strip);
        piece.length = 13'(length);
        piece.offset = 12'(16 * $urandom_range((STRIP_BYTES - length) / 16, 0));
        list.push_back(piece);
        remaining -= length;
      end
    end

    // Any strip order
    while (list.size() > 0) begin
      index = $urandom_range(list.size() - 1, 0);
      stripe_pieces[slot].push_back(list[index]);
      list.delete(index);
    end
  endfunction

  function automatic void stripe_open(int slot);
    int k;
    k = $urandom_range(engine_k_max, engine_k_min);
    stripe_ttag[slot]  = take_ttag();
    stripe_k[slot]     = k;
    stripe_age[slot]   = stripe_serial++;
    stripe_state[slot] = STRIPE_FILLING;
    make_pieces(slot, k);
    cfg_write(ADDR_SLOT + 8'(slot), slot_word(1'b1, k, stripe_ttag[slot]));
  endfunction

  // Next packet: mostly for the oldest filling stripe, sometimes another
  function automatic logic stripe_send_next();
    int     candidates[$];
    int     slot;
    piece_t piece;
    rpe_pdu pdu;
    fault_t fault;

    for (int s = 0; s < engine_slots; s++) begin
      if (stripe_state[s] == STRIPE_FILLING && cycle >= cfg_cycle[ADDR_SLOT + 8'(s)] + CFG_SETTLE) begin
        candidates.push_back(s);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end

    slot = candidates[0];
    foreach (candidates[i]) begin
      if (stripe_age[candidates[i]] < stripe_age[slot]) begin
        slot = candidates[i];
      end
    end
    if ($urandom_range(99, 0) >= engine_focus_pct) begin
      slot = candidates[$urandom_range(candidates.size() - 1, 0)];
    end

    // A failing packet for the same stripe now and then
    if ($urandom_range(99, 0) < engine_fault_pct) begin
      piece = stripe_pieces[slot][0];
      pdu = new_pdu(stripe_ttag[slot], int'(piece.strip), int'(piece.offset), int'(piece.length));
      fault = fault_t'($urandom_range(int'(FAULT_COUNT) - 1, int'(FAULT_DIGEST)));
      apply_fault(pdu, fault, stripe_k[slot]);
      send(pdu);
      return 1'b1;
    end

    piece = stripe_pieces[slot].pop_front();
    pdu = new_pdu(stripe_ttag[slot], int'(piece.strip), int'(piece.offset), int'(piece.length));
    send(pdu, engine_measure);
    if (stripe_pieces[slot].size() == 0) begin
      stripe_state[slot] = STRIPE_WAITING;
    end
    return 1'b1;
  endfunction

  // One cycle of the engine; returns 1 while stripes are still open
  int stripes_left = 0;

  function automatic logic stripe_step();
    logic busy;
    busy = 1'b0;
    for (int s = 0; s < engine_slots; s++) begin
      if (stripe_state[s] == STRIPE_WAITING && model.slot_free(s)) begin
        stripe_state[s] = STRIPE_IDLE;
      end
      if (stripe_state[s] == STRIPE_IDLE && stripes_left > 0) begin
        stripe_open(s);
        stripes_left--;
      end
      if (stripe_state[s] != STRIPE_IDLE) begin
        busy = 1'b1;
      end
    end
    if (tx_queue.size() < 2) begin
      void'(stripe_send_next());
    end
    return busy;
  endfunction

  task automatic run_stripes(int count);
    stripes_left = count;
    while (stripe_step() || stripes_left > 0) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (!(model.quiet() && sender_empty() && cfg_queue.size() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("timeout waiting for the expected verdicts and drain words");
        return;
      end
    end
  endtask

  // Idle must come once every read-back has been written, and stay.
  task automatic wait_idle();
    longint start;
    wait_quiet();
    start = cycle;
    while (!idle) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("idle did not return after the traffic ended");
        return;
      end
    end
  endtask

  task automatic apply_reset(int length);
    check_enable = 1'b0;
    rst_n <= 1'b0;
    tx_queue.delete();
    cfg_queue.delete();
    repeat (length) begin
      @(posedge clk);
    end
    model.reset();
    stripe_reset();
    last_beat_cycles.delete();
    measured_flags.delete();
    header_cycles.delete();
    cfg_wait_ready = 1'b1;
    rst_n <= 1'b1;
    check_enable = 1'b1;
    last_activity = cycle;
  endtask

  task automatic wait_ready(int limit = 2000);
    longint start;
    start = cycle;
    while (!in_ready) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("in_ready did not rise");
        return;
      end
    end
  endtask

  // New P and Q coefficients, written only while the slice is idle
  task automatic write_random_coefs();
    wait_idle();
    for (int i = 0; i < STRIPS; i++) begin
      cfg_write(ADDR_COEF + 8'(i), {16'($urandom), 8'($urandom_range(255, 1)), 8'($urandom_range(255, 1))});
    end
    cfg_flush();
  endtask

  // Mean spacing of the events after the first skip ones, in cycles
  function automatic real mean_interval(longint events[$], int skip);
    int count;
    count = events.size() - skip;
    if (count < 2) begin
      return -1.0;
    end
    return real'(events[events.size() - 1] - events[skip]) / real'(count - 1);
  endfunction

  task automatic finish();
    if (!model.quiet()) begin
      fail($sformatf("%0d verdicts and %0d drain words never came",
                     model.verdicts_pending(), model.drain_words_pending()));
    end
    $display("test %s: %0d packets, %0d verdicts (%0d pass, %0d fail), %0d drain words, %0d stripes drained",
             test_name, headers_sent, verdicts_seen, model.pdus_passed, model.pdus_failed,
             drain_words_seen, model.stripes_drained);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Full rate at k, with every cycle counted: the verdicts of PDUs 16 to 47
  // must be no more than 31 times the limit apart. A single lost cycle in the
  // window fails, where the rounded mean of test_rate would hide it.
  task automatic test_rate_exact(int k, int limit, string figure);
    int FIRST = 16;
    int LAST = 47;
    longint span;
    engine_k_min = k;
    engine_k_max = k;
    engine_piece_max = STRIP_BYTES;
    engine_focus_pct = 100;
    engine_measure = 1'b1;
    latency_check = 1'b1;
    run_stripes((LAST + k) / k + 1);
    wait_idle();

    if (verdict_cycles.size() <= LAST) begin
      fail($sformatf("%0d verdicts, fewer than the %0d measured", verdict_cycles.size(), LAST + 1));
    end else begin
      span = verdict_cycles[LAST] - verdict_cycles[FIRST];
      $display("FIGURE %s %0.2f", figure, real'(span) / real'(LAST - FIRST));
      if (span > longint'(limit) * (LAST - FIRST)) begin
        fail($sformatf("%s: PDUs %0d to %0d take %0d cycles against %0d", figure, FIRST, LAST,
                       span, limit * (LAST - FIRST)));
      end
    end
  endtask

  // Sustained full rate with drain at k = 10 over all four slots
  task automatic test_workload();
    engine_k_min = 10;
    engine_k_max = 10;
    engine_piece_max = STRIP_BYTES;
    engine_focus_pct = 75;
    engine_measure = 1'b1;
    drn_stop_pct = 3;
    drn_stop_max = 8;
    latency_check = 1'b1;
    run_stripes(6);
    wait_idle();
    $display("FIGURE pdu_cycles %0d", $rtoi(mean_interval(verdict_cycles, 1) + 0.5));
    $display("FIGURE verdict_latency %0d", latency_max);
  endtask

  // Full rate at k = 2, or drain-bound at k = 1
  // At k = 1 the drain sets the rate, so the spacing of the stripes on the
  // drain port is held to its 512 cycles as well.
  task automatic test_rate(int k, int stripes, int skip, int limit, string figure);
    real interval;
    real drain_period;
    engine_k_min = k;
    engine_k_max = k;
    engine_piece_max = STRIP_BYTES;
    engine_focus_pct = 100;
    engine_measure = 1'b1;
    latency_check = 1'b1;
    run_stripes(stripes);
    wait_idle();

    interval = mean_interval(verdict_cycles, skip);
    $display("FIGURE %s %0d", figure, $rtoi(interval + 0.5));
    if (interval < 0.0 || $rtoi(interval + 0.5) > limit) begin
      fail($sformatf("%s is %0.1f cycles per PDU against %0d", figure, interval, limit));
    end

    drain_period = mean_interval(drain_start_cycles, skip);
    $display("drain period %0.1f cycles per stripe", drain_period);

    // Power window, from the first drain to the last verdict
    if (drain_start_cycles.size() == 0 || verdict_cycles.size() == 0) begin
      fail("no drain or verdict to bound the power window");
    end else begin
      $display("FIGURE power_from_ns %0d", $rtoi(real'(drain_start_cycles[0]) * period_ns));
      $display("FIGURE power_to_ns %0d", $rtoi(real'(verdict_cycles[$]) * period_ns));
    end
    if (k == 1 && (drain_period < 0.0 || drain_period > 2.0 * WORDS)) begin
      fail($sformatf("drain takes %0.1f cycles per stripe against %0d", drain_period, 2 * WORDS));
    end
  endtask

  // Random pieces, strips, k, faults, coefficients and backpressure
  task automatic test_random();
    in_rate = 70;
    vrd_stop_pct = 10;
    vrd_stop_max = 12;
    drn_stop_pct = 10;
    drn_stop_max = 24;
    engine_k_min = 1;
    engine_k_max = 4;
    engine_piece_max = 600;
    engine_focus_pct = 50;
    engine_fault_pct = 15;
    run_stripes(4);
    write_random_coefs();
    in_rate = 100;
    engine_k_min = 1;
    engine_k_max = 10;
    engine_piece_max = 2000;
    run_stripes(6);
    wait_idle();
  endtask

  // Pieces of up to 1 KiB at random words that bring a strip to 4096 bytes
  function automatic void send_rest(logic [15:0] ttag, int strip, int sent);
    rpe_pdu pdu;
    while (sent < STRIP_BYTES) begin
      pdu = new_pdu(ttag, strip, 0, (STRIP_BYTES - sent > 1024) ? 1024 : STRIP_BYTES - sent);
      pdu.datao = 32'(strip * STRIP_BYTES + 16 * $urandom_range((STRIP_BYTES - int'(pdu.datal)) / 16, 0));
      sent += int'(pdu.datal);
      send(pdu);
    end
  endfunction

  // Updates of one parity word at distances 1, 2 and 3, and one-word PDUs
  task automatic test_forward();
    logic [15:0] ttag;
    logic [15:0] pair_ttag[2];
    int          pair_sent[2];
    logic [15:0] lead_ttag;
    int          sent;
    int          word;
    int          drained;
    rpe_pdu      pdu;

    latency_check = 1'b1;
    for (int round = 0; round < 4; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'(round), slot_word(1'b1, 1, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      sent = 0;

      // A 32-word PDU, then a short one whose word d repeats the long one's
      // last word. The short one has its verdict before the long one is read
      // back, so its words follow at once.
      for (int distance = 1; distance <= 3; distance++) begin
        pdu = new_pdu(ttag, 0, 1024 * distance, 512);
        send(pdu);
        pdu = new_pdu(ttag, 0, 1024 * distance + 512 - 16 * distance, 16 * distance + 16 * round);
        pdu.pdo = 8'd32;
        pdu.flags = FLAG_DDGST;
        send(pdu);
        sent += 512 + 16 * distance + 16 * round;
      end

      // One-word PDUs on one word, back to back
      for (int i = 0; i < 12; i++) begin
        pdu = new_pdu(ttag, 0, 16 * round, 1 + $urandom_range(15, 0));
        sent += int'(pdu.datal);
        send(pdu);
      end

      // Close the strip with pieces of the remaining count
      send_rest(ttag, 0, sent);
    end
    wait_idle();

    // The same pairs across two slots, whose words share a bank and differ
    // only in the slot's address range. The words are written once before,
    // so that a wrong forward is not hidden by a first write.
    for (int s = 0; s < 2; s++) begin
      pair_ttag[s] = take_ttag();
      pair_sent[s] = 0;
      cfg_write(ADDR_SLOT + 8'(s), slot_word(1'b1, 1, pair_ttag[s]));
    end
    cfg_flush();
    wait_cycles(CFG_SETTLE);
    for (int distance = 1; distance <= 3; distance++) begin
      for (int s = 0; s < 2; s++) begin
        pdu = new_pdu(pair_ttag[s], 0, 1024 * distance, 576);
        send(pdu);
        pair_sent[s] += 576;
      end
    end
    for (int distance = 1; distance <= 3; distance++) begin
      for (int first = 0; first < 2; first++) begin
        pdu = new_pdu(pair_ttag[first], 0, 1024 * distance, 512);
        send(pdu);
        pdu = new_pdu(pair_ttag[1 - first], 0, 1024 * distance + 512 - 16 * distance, 16 * distance);
        pdu.pdo = 8'd32;
        pdu.flags = FLAG_DDGST;
        send(pdu);
        pair_sent[first] += 512;
        pair_sent[1 - first] += 16 * distance;
      end
    end
    for (int s = 0; s < 2; s++) begin
      send_rest(pair_ttag[s], 0, pair_sent[s]);
    end
    wait_idle();

    // Pairs across two slots at distance 1. Slot 3's PDU is read back first,
    // and slot 0's one-word PDU behind it starts a new update stream, which
    // waits to join the drain of slot 2. Slot 1's one-word PDU for the same
    // word then closes up behind it.
    for (int s = 0; s < 2; s++) begin
      pair_ttag[s] = take_ttag();
      cfg_write(ADDR_SLOT + 8'(s), slot_word(1'b1, 1, pair_ttag[s]));
    end
    lead_ttag = take_ttag();
    cfg_write(ADDR_SLOT + 8'd3, slot_word(1'b1, 1, lead_ttag));
    for (int round = 0; round < 2; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'd2, slot_word(1'b1, 1, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      send(pdu);
      drained = drain_words_seen;
      while (drain_words_seen == drained) begin
        @(posedge clk);
      end
      for (int i = 0; i < 8; i++) begin
        word = 16 * i + 4 * round + i % 4;
        pdu = new_pdu(lead_ttag, 0, 16 * 224, 192);
        send(pdu);
        for (int s = 0; s < 2; s++) begin
          pdu = new_pdu(pair_ttag[s], 0, 16 * word, 16);
          pdu.pdo = 8'd32;
          pdu.flags = FLAG_DDGST;
          send(pdu);
        end
      end
      wait_idle();
    end
    send_rest(pair_ttag[0], 0, 256);
    send_rest(pair_ttag[1], 0, 256);
    send_rest(lead_ttag, 0, 16 * 192);
    wait_idle();

    // A completing one-word PDU on word 0, the first word that drain reads.
    // The last round waits for idle first, so that this PDU is the only work
    // in the slice.
    for (int round = 0; round < 4; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'(round % 3), slot_word(1'b1, 2, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, round == 2 ? 1 : 0, 0, STRIP_BYTES);
      send(pdu);
      pdu = new_pdu(ttag, round == 2 ? 0 : 1, 16, STRIP_BYTES - 16);
      send(pdu);
      if (round == 3) begin
        wait_idle();
      end
      pdu = new_pdu(ttag, round == 2 ? 0 : 1, 0, 16);
      send(pdu);
      wait_idle();
    end
  endtask

  // Every header error of the PDU subset, digests, short packets and edges
  task automatic test_errors();
    logic [15:0] ttag;
    rpe_pdu      pdu;
    int          sent;
    int          length;

    vrd_stop_pct = 5;
    vrd_stop_max = 6;
    drn_stop_pct = 5;
    drn_stop_max = 6;

    for (int round = 0; round < 2; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'(round + 1), slot_word(1'b1, 2, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);

      // Each fault once, on a PDU that is otherwise good
      for (int fault = int'(FAULT_DIGEST); fault < int'(FAULT_COUNT); fault++) begin
        pdu = new_pdu(ttag, $urandom_range(1, 0), 16 * $urandom_range(200, 0), $urandom_range(800, 1));
        apply_fault(pdu, fault_t'(fault), 2);
        send(pdu);
      end

      // A packet of more than 511 sub-beats, past the top of the sub-beat
      // count, with a PLEN that matches its header fields
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      pdu.plen_forced = 1'b1;
      pdu.plen_value = pdu.plen();
      repeat (STRIP_BYTES + $urandom_range(300, 100)) begin
        pdu.payload.push_back(8'($urandom));
      end
      send(pdu);

      // Good PDUs with the digest across two sub-beats and at PDO edges
      sent = 0;
      for (int i = 0; i < 16; i++) begin
        pdu = new_pdu(ttag, 0, 16 * i, 0);
        pdu.pdo = (i % 3 == 0) ? 8'd240 : ((i % 3 == 1) ? 8'd32 : 8'd112);
        length = 16 * $urandom_range(8, 1) + 13 + (i % 3) - (int'(pdu.pdo) % 16);
        pdu.fill_random(length);
        send(pdu);
        sent += length;
      end
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES - sent);
      send(pdu);

      // Strip 1 with the largest and smallest PDUs
      pdu = new_pdu(ttag, 1, 0, STRIP_BYTES - 1);
      send(pdu);
      pdu = new_pdu(ttag, 1, 16 * 255, 1);
      send(pdu);
      wait_idle();

      // PDU for the TTAG of a slot in DRAIN fails
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'(round + 1), slot_word(1'b1, 1, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      send(pdu);
      while (drain_words_seen % 512 == 0) begin
        @(posedge clk);
      end
      pdu = new_pdu(ttag, 0, 0, 64);
      send(pdu);
      wait_idle();

      // Word 254 sent twice. The second PDU completes the slot with its
      // first word, is accumulated whole, and the slot drains once.
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'(round + 1), slot_word(1'b1, 1, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES - 16);
      send(pdu);
      pdu = new_pdu(ttag, 0, STRIP_BYTES - 32, 32);
      send(pdu);
      wait_idle();
    end
  endtask

  // Slot writes: abort in every state, reassignment, ignored writes
  task automatic test_abort();
    logic [15:0] ttag;
    logic [15:0] ttag_new;
    rpe_pdu      pdu;
    int          headers;

    vrd_stop_pct = 5;
    vrd_stop_max = 4;
    drn_stop_pct = 5;
    drn_stop_max = 4;

    // Abort after the verdict, while the PDU is read back, then a new TTAG
    // and then the old one again
    for (int round = 0; round < 6; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 2, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      send(pdu);
      while (model.verdicts_pending() > 0 || !sender_empty()) begin
        @(posedge clk);
      end
      wait_cycles((round < 2) ? 20 + 60 * round : $urandom_range(260, 0));
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b0, 0, 16'h0000));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      ttag_new = (round % 2 == 0) ? take_ttag() : ttag;
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 2, ttag_new));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag_new, 1, 0, STRIP_BYTES);
      send(pdu);
      pdu = new_pdu(ttag_new, 0, 0, STRIP_BYTES);
      send(pdu);
      wait_idle();
    end

    // Abort and reopen in consecutive writes while the PDU is read back.
    // Nothing of the aborted PDU may count for the new stripe, which stays
    // open until its last word arrives after the slice has gone idle.
    for (int round = 0; round < 2; round++) begin
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 2, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      send(pdu);
      while (model.verdicts_pending() > 0 || !sender_empty()) begin
        @(posedge clk);
      end
      wait_cycles(40 + 80 * round);
      ttag_new = take_ttag();
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b0, 0, 16'h0000));
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 1, ttag_new));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag_new, 0, 0, STRIP_BYTES - 16);
      send(pdu);
      wait_idle();
      pdu = new_pdu(ttag_new, 0, STRIP_BYTES - 16, 16);
      send(pdu);
      wait_idle();
    end

    // Abort while one PDU is read back and the next waits in staging, and a
    // third arrives after the header of the second
    ttag = take_ttag();
    cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 4, ttag));
    cfg_flush();
    wait_cycles(CFG_SETTLE);
    headers = headers_sent;
    for (int strip = 0; strip < 3; strip++) begin
      pdu = new_pdu(ttag, strip, 0, STRIP_BYTES);
      send(pdu);
    end
    while (headers_sent < headers + 3) begin
      @(posedge clk);
    end
    wait_cycles(100);
    cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b0, 0, 16'h0000));
    cfg_flush();
    wait_idle();

    // Abort mid-packet: the verdict follows the digest, the data is dropped
    ttag = take_ttag();
    cfg_write(ADDR_SLOT + 8'd2, slot_word(1'b1, 1, ttag));
    cfg_flush();
    wait_cycles(CFG_SETTLE);
    headers = headers_sent;
    pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
    send(pdu);
    while (headers_sent == headers) begin
      @(posedge clk);
    end
    wait_cycles(120);
    cfg_write(ADDR_SLOT + 8'd2, slot_word(1'b0, 0, 16'h0000));
    cfg_flush();
    wait_idle();

    // Ignored writes: abort of a FREE slot, open of an OPEN slot, k of 0
    // and 11, and addresses outside the map
    cfg_write(ADDR_SLOT + 8'd3, slot_word(1'b0, 0, 16'h0000));
    ttag = take_ttag();
    cfg_write(ADDR_SLOT + 8'd3, slot_word(1'b1, 1, ttag));
    cfg_write(ADDR_SLOT + 8'd3, slot_word(1'b1, 2, take_ttag()));
    cfg_write(ADDR_SLOT + 8'd2, slot_word(1'b1, 0, take_ttag()));
    cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 11, take_ttag()));
    for (int addr = 8'h0A; addr < 8'h10; addr++) begin
      cfg_write(8'(addr), $urandom);
    end
    for (int addr = 8'h14; addr < 8'h20; addr++) begin
      cfg_write(8'(addr), {1'b0, 31'($urandom)});
    end
    cfg_write(8'h90, {1'b0, 31'($urandom)});
    cfg_write(8'hFF, $urandom);
    cfg_flush();
    wait_cycles(CFG_SETTLE);
    pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
    send(pdu);

    // Two OPEN slots with one TTAG: the lower takes the PDU
    ttag = take_ttag();
    cfg_write(ADDR_SLOT + 8'd2, slot_word(1'b1, 1, ttag));
    cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 1, ttag));
    cfg_flush();
    wait_idle();
    wait_cycles(CFG_SETTLE);
    pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
    send(pdu);
    while (drain_words_seen % 512 == 0) begin
      @(posedge clk);
    end

    // Abort of the slot in DRAIN is ignored, the other slot takes the next
    cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b0, 0, 16'h0000));
    cfg_flush();
    wait_cycles(CFG_SETTLE);
    pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
    send(pdu);
    wait_idle();

    // Races of an abort with completion and with read-back
    vrd_stop_pct = 0;
    drn_stop_pct = 0;
    abort_at_completion();
    abort_many_in_flight();
  endtask

  // --------------------------------------------------------------------------
  // Abort races
  // --------------------------------------------------------------------------

  localparam logic [15:0] COMPLETION_TTAG = 16'h3A12;
  localparam logic [15:0] IN_FLIGHT_TTAG  = 16'hA000;
  localparam logic [15:0] LAST_OPEN_TTAG  = 16'hB000;

  int race_errors = 0;

  function automatic void race_begin(logic [15:0] ttag);
    race_active = 1'b1;
    race_ttag = ttag;
    race_ttag_words = 0;
    race_wrong_words = 0;
    race_errors = errors;
  endfunction

  // The expected outputs, or a pause in traffic that shows they are not coming
  task automatic race_settle(int pause = 1000);
    while (!(model.quiet() && sender_empty() && cfg_queue.size() == 0) && cycle - last_activity < pause) begin
      @(posedge clk);
    end
  endtask

  // A failed case leaves the slice and the model apart, so both are reset
  // before the next one.
  task automatic race_end(string name);
    race_settle();
    race_active = 1'b0;
    idle_check = 1'b1;
    if (!model.quiet()) begin
      fail($sformatf("%s: %0d verdicts and %0d drain words never came", name,
                     model.verdicts_pending(), model.drain_words_pending()));
    end
    if (race_wrong_words > 0) begin
      fail($sformatf("%s: %0d drain words wrong, the first: %s", name, race_wrong_words, race_first_wrong));
    end
    if (errors != race_errors) begin
      apply_reset(8);
      wait_ready();
    end
  endtask

  // The model completed the stripe, but the slice let the abort win.
  function automatic void model_cancel_drain(int slot);
    for (int i = 0; i < model.drain_order.size(); i++) begin
      if (model.drain_order[i] == slot) begin
        model.drain_order.delete(i);
        break;
      end
    end
    model.clear_slot(slot);
  endfunction

  function automatic logic [15:0] take_ttag_except(logic [15:0] a, logic [15:0] b);
    logic [15:0] ttag;
    do begin
      ttag = take_ttag();
    end while (ttag == a || ttag == b);
    return ttag;
  endfunction

  // SLOT[0] holds words 0 to 254 of TTAG 0x3A12, and a one-word PDU for word
  // 255 completes it. Its abort comes 0 to 40 cycles after that PDU's last
  // sub-beat, and an open with a new TTAG in the next cycle. The write goes
  // past the model, which cannot tell which of the two the slice takes.
  // Either the abort wins, with no drain of 0x3A12 and the open taken, or
  // the completion wins, with the whole parity drained and both writes
  // ignored. The new stripe must then drain its own parity and free the slot.
  task automatic abort_at_completion();
    rpe_pdu      pdu;
    logic [15:0] ttag_new;
    longint      start;
    longint      last;
    longint      abort_cycle;
    string       name;
    string       outcomes;

    outcomes = "";
    for (int offset = 0; offset <= 40; offset++) begin
      name = $sformatf("abort of SLOT[0] %0d cycles after its completing sub-beat", offset);

      // Words 0 to 254
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 1, COMPLETION_TTAG));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(COMPLETION_TTAG, 0, 0, STRIP_BYTES - 16);
      send(pdu);
      wait_idle();

      // Word 255 from a set cycle, the abort and the open at the offset
      ttag_new = take_ttag_except(COMPLETION_TTAG, COMPLETION_TTAG);
      pdu = new_pdu(COMPLETION_TTAG, 0, STRIP_BYTES - 16, 16);
      send(pdu);
      start = cycle + 4;
      tx_queue[0].not_before = start;
      last = start + sub_beat_count(tx_queue[0].bytes);
      race_begin(COMPLETION_TTAG);
      idle_check = 1'b0;
      cfg_not_before = last + offset - 1;
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b0, 0, 16'h0000), 1'b0);
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 1, ttag_new), 1'b0);
      cfg_flush();
      cfg_not_before = 0;
      abort_cycle = last_cfg_cycle - 1;
      while (!sender_empty() || model.verdicts_pending() > 0) begin
        @(posedge clk);
      end
      if (abort_cycle - last_sub_beat_cycle != offset) begin
        fail($sformatf("%s: the abort came %0d cycles after the sub-beat", name, abort_cycle - last_sub_beat_cycle));
      end

      // A drain starts within a few cycles of the completion.
      while (race_ttag_words == 0 && cycle < abort_cycle + 100) begin
        @(posedge clk);
      end
      outcomes = {outcomes, (race_ttag_words == 0) ? "a" : "c"};
      if (race_ttag_words == 0) begin
        model_cancel_drain(0);
        model.cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 1, ttag_new));
      end else begin
        race_settle();
        if (race_ttag_words != 2 * WORDS) begin
          fail($sformatf("%s: %0d drain words of %h, expected none or %0d", name, race_ttag_words,
                         COMPLETION_TTAG, 2 * WORDS));
        end
        cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 1, ttag_new));
        cfg_flush();
        wait_cycles(CFG_SETTLE);
      end
      idle_check = 1'b1;

      // The new stripe
      pdu = new_pdu(ttag_new, 0, 0, STRIP_BYTES);
      send(pdu);
      race_end(name);
      wait_idle();
    end
    $display("abort at completion, offsets 0 to 40 (a abort won, c completion won): %s", outcomes);
  endtask

  // SLOT[1] is open with TTAG 0xA000, and a 4 KiB PDU for it arrives. From
  // the cycle after its second sub-beat, one write per cycle aborts SLOT[1]
  // and opens it again with a new TTAG, the last time with 0xB000, so that
  // the PDU is read back after every abort. It must pass by its digest and
  // count nowhere, and 0xB000's stripe must drain 0xB000's PDU alone. The
  // abort counts lie on both sides of 16 and 32.
  task automatic abort_many_in_flight();
    int          counts[6] = '{15, 16, 17, 31, 32, 33};
    rpe_pdu      pdu;
    logic [15:0] ttag;
    longint      start;
    string       name;

    foreach (counts[c]) begin
      name = $sformatf("%0d aborts of SLOT[1] while a PDU of %h waits", counts[c], IN_FLIGHT_TTAG);
      cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 1, IN_FLIGHT_TTAG));
      cfg_flush();
      wait_cycles(CFG_SETTLE);

      pdu = new_pdu(IN_FLIGHT_TTAG, 0, 0, STRIP_BYTES);
      send(pdu);
      start = cycle + 4;
      tx_queue[0].not_before = start;
      race_begin(LAST_OPEN_TTAG);
      cfg_not_before = start + 2;
      for (int i = 1; i < counts[c]; i++) begin
        ttag = take_ttag_except(IN_FLIGHT_TTAG, LAST_OPEN_TTAG);
        cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b0, 0, 16'h0000));
        cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 1, ttag));
      end
      cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b0, 0, 16'h0000));
      cfg_write(ADDR_SLOT + 8'd1, slot_word(1'b1, 1, LAST_OPEN_TTAG));
      cfg_flush();
      cfg_not_before = 0;
      if (last_cfg_cycle - 2 * counts[c] + 1 - first_sub_beat_cycle != 2) begin
        fail($sformatf("%s: the first write came %0d cycles after the first sub-beat", name,
                       last_cfg_cycle - 2 * counts[c] + 1 - first_sub_beat_cycle));
      end

      pdu = new_pdu(LAST_OPEN_TTAG, 0, 0, STRIP_BYTES);
      send(pdu);
      race_end(name);
      wait_idle();
    end
  endtask

  // rst_n alone in mid-traffic, at its minimum length and longer
  task automatic test_reset();
    int     length;
    logic   low_pdo;
    rpe_pdu pdu;

    vrd_stop_pct = 10;
    vrd_stop_max = 8;
    drn_stop_pct = 10;
    drn_stop_max = 8;
    engine_k_min = 1;
    engine_k_max = 3;
    engine_piece_max = 2500;
    engine_focus_pct = 60;
    write_random_coefs();

    for (int round = 0; round < 5; round++) begin

      // Traffic up to a random cycle
      stripes_left = 3;
      repeat ($urandom_range(2500, 200)) begin
        void'(stripe_step());
        @(posedge clk);
      end
      stripes_left = 0;

      // In two rounds the packets on both sides of the reset have a PDO
      // below 16, and no sub-beat of the first one after it may be taken
      // for data.
      low_pdo = (round == 1 || round == 4);
      if (low_pdo) begin
        tx_queue.delete();
        pdu = new_pdu(unknown_ttag, 0, 0, 48);
        pdu.pdo = 8'd0;
        send(pdu);
        tx_queue[0].not_before = 0;
        while (!sender_empty()) begin
          @(posedge clk);
        end
        wait_cycles(4);
      end

      // Reset at the minimum length, or longer in some rounds
      length = (round % 2 == 0) ? 8 : $urandom_range(40, 9);
      apply_reset(length);

      // The first sub-beat that in_ready allows must be taken, and so must
      // the first write. The coefficients are back at their reset values.
      pdu = new_pdu(unknown_ttag, 0, 0, 32);
      if (low_pdo) begin
        pdu.pdo = 8'd0;
      end
      send(pdu);
      tx_queue[0].not_before = 0;
      stripe_open(0);
      wait_ready();
      @(posedge clk);
      if (!in_valid || !cfg_valid) begin
        fail("first sub-beat or write not presented in the first cycle after in_ready rose");
      end
    end

    // Traffic after the last reset
    stripes_left = 2;
    while (stripe_step() || stripes_left > 0) begin
      @(posedge clk);
    end
    wait_idle();
  endtask

  // MBIST as a level from the TAP, then a stripe that must be clean
  // Modes: run to the end, end the request early, reset the slice halfway
  // with the request still set so that MBIST runs again, or end the request
  // late_margin cycles before the last full run raised mbist_done.
  typedef enum int {
    MBIST_FULL,
    MBIST_ABORT,
    MBIST_RESET,
    MBIST_LATE
  } mbist_mode_t;

  longint march_cycles = 0;
  int     late_margin = 0;

  task automatic run_mbist(mbist_mode_t mode);
    longint start;

    #(period_ns * 0.37);
    mbist_start = 1'b1;
    start = cycle;

    // The slot table is cleared when MBIST ends. Nothing is sent meanwhile,
    // so the model is cleared now, ahead of the held packet.
    wait_cycles(10);
    model.clear();
    if (mode == MBIST_LATE) begin
      wait_cycles(int'(march_cycles) - 10 - late_margin);
    end else if (mode != MBIST_FULL) begin
      wait_cycles($urandom_range(3000, 500));
      if (mbist_done) begin
        fail("mbist_done before the March test could have finished");
      end
    end
    if (mode == MBIST_RESET) begin
      apply_reset(8);
      start = cycle;
    end
    if (mode == MBIST_FULL || mode == MBIST_RESET) begin
      while (!mbist_done) begin
        @(posedge clk);
        if (cycle - start > 40000) begin
          fail("mbist_done did not rise");
          break;
        end
      end
      if (mode == MBIST_FULL) begin
        march_cycles = cycle - start;
      end
      wait_cycles(4);
      $display("MBIST took %0d cycles, fail %b", cycle - start, mbist_fail);
      if (mbist_fail != 10'h000) begin
        fail($sformatf("mbist_fail %b", mbist_fail));
      end
    end

    #(period_ns * 0.61);
    mbist_start = 1'b0;
    start = cycle;
    while (mbist_done || !in_ready) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("the slice did not leave MBIST");
        break;
      end
    end
    if (mbist_fail != 10'h000) begin
      fail("mbist_fail not cleared with the request");
    end
    last_activity = cycle;
  endtask

  task automatic test_mbist(mbist_mode_t first, mbist_mode_t last);
    logic [15:0] ttag;
    rpe_pdu      pdu;

    engine_k_min = 2;
    engine_k_max = 3;
    engine_piece_max = 1500;
    engine_focus_pct = 100;
    drn_stop_pct = 5;
    drn_stop_max = 4;
    write_random_coefs();

    for (int round = int'(first); round <= int'(last); round++) begin

      // An open stripe with some data in every bank
      ttag = take_ttag();
      cfg_write(ADDR_SLOT + 8'd0, slot_word(1'b1, 2, ttag));
      cfg_flush();
      wait_cycles(CFG_SETTLE);
      pdu = new_pdu(ttag, 0, 0, STRIP_BYTES);
      send(pdu);
      wait_idle();

      // A packet held back by in_ready while MBIST runs
      idle_check = 1'b0;
      fork
        run_mbist(mbist_mode_t'(round));
        begin
          wait_cycles(40);
          pdu = new_pdu(ttag, 1, 0, 64);
          send(pdu);
        end
      join
      idle_check = 1'b1;

      // The old TTAG is gone, and a new stripe drains clean parity
      wait_idle();
      run_stripes(2);
      wait_idle();
    end
  endtask

  // Requests that end in each of the last cycles of the March test, before,
  // during and after the flush of its last reads
  task automatic test_mbist_late();
    idle_check = 1'b0;
    for (int margin = 8; margin >= 0; margin--) begin
      late_margin = margin;
      run_mbist(MBIST_LATE);
      wait_idle();
    end
    idle_check = 1'b1;
    run_stripes(2);
    wait_idle();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    next_ttag = 16'($urandom);

    assert (crc32c_self_test())
      else $error("CRC32C check value of \"123456789\" is not 0xE3069283");

    stripe_reset();
    check_enable = 1'b0;
    rst_n = 1'b0;
    wait_cycles($urandom_range(12, 8));
    apply_reset(1);
    wait_ready();

    case (test_name)
      "workload": begin
        test_workload();
      end
      "rate_k2": begin
        test_rate(2, 14, 1, 272, "pdu_cycles_k2");
      end
      "rate_k1": begin
        test_rate(1, 40, 4, 512, "pdu_cycles_k1");
      end
      "rate_exact_k2": begin
        test_rate_exact(2, 512, "pdu_cycles_k2");
      end
      "rate_exact_k10": begin
        test_rate_exact(10, 512, "pdu_cycles_k10");
      end
      "random": begin
        test_random();
      end
      "forward": begin
        test_forward();
      end
      "errors": begin
        test_errors();
      end
      "abort": begin
        test_abort();
      end
      "reset": begin
        test_reset();
      end
      "mbist": begin
        test_mbist(MBIST_FULL, MBIST_ABORT);
        test_mbist_late();
      end
      "mbist_reset": begin
        test_mbist(MBIST_RESET, MBIST_RESET);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Nothing more may come out
    wait_idle();
    wait_cycles(64);
    if (!idle) begin
      fail("idle fell with no traffic");
    end
    finish();
  end

endmodule
