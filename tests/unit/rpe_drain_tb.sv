// ============================================================================
// rpe_drain_tb.sv
// Unit testbench of slots, parity banks and drain together
// ============================================================================

`timescale 1ns/1ps

module rpe_drain_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic              clear;
  logic              cfg_valid;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_data;
  logic [15:0]       lkp_ttag;
  logic              lkp_hit;
  logic [1:0]        lkp_slot;
  logic [3:0]        lkp_k;
  logic              lkp_cancel;
  logic [3:0]        slot_cancel;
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

  logic              upd_valid;
  logic              upd_ready;
  logic [1:0]        upd_slot;
  logic              upd_cancelled;
  logic [7:0]        upd_word;
  logic [4:0]        upd_bytes;
  logic [127:0]      upd_p;
  logic [127:0]      upd_q;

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

  logic              drn_valid;
  logic              drn_ready_pin;
  logic              drn_ready;
  logic [127:0]      drn_data;
  logic              drn_last;
  logic              drn_parity;
  logic [15:0]       drn_ttag;

  rpe_slots u_slots (.*);
  rpe_parity u_parity (.*);
  rpe_drain u_drain (.*);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rpe_sram u_bank (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wd   (bank_wd[b]),
      .rd   (bank_rd[b])
    );
  end

  // Slice input register on drn_ready
  always @(posedge clk) begin
    drn_ready <= drn_ready_pin;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    logic [1:0]   slot;
    int           epoch;
    logic [7:0]   word;
    logic [4:0]   bytes;
    logic [127:0] p;
    logic [127:0] q;
  } update_t;

  typedef struct {
    logic [127:0] data;
    logic         last;
    logic         parity;
    logic [15:0]  ttag;
  } drain_word_t;

  logic [127:0] model_p [4][256];
  logic [127:0] model_q [4][256];
  int           model_bytes [4];
  int           model_k [4];
  logic [15:0]  model_ttag [4];

  // The update source counts each slot's cancel pulses. An update is
  // cancelled once a pulse of its slot has passed since it was made.
  int           epoch [4] = '{0, 0, 0, 0};
  int           upd_epoch = 0;

  assign upd_cancelled = upd_epoch != epoch[upd_slot];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (slot_cancel[s]) begin
        epoch[s] <= epoch[s] + 1;
      end
    end
  end

  update_t      update_queue [$];
  drain_word_t  drain_queue [$];

  int  errors = 0;
  int  cycle = 0;
  int  ready_low = 0;
  int  ready_percent = 100;
  int  words_out = 0;
  int  first_word_cycle = -1;
  int  last_word_cycle = 0;
  bit  collect = 1'b0;
  int  collisions = 0;

  drain_word_t  collected [$];

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      upd_valid <= 1'b0;
      drn_ready_pin <= 1'b1;
    end else begin

      // Update source, with completion as rpe_slots counts it
      if (upd_valid && upd_ready && !upd_cancelled) begin
        model_p[upd_slot][upd_word] ^= upd_p;
        model_q[upd_slot][upd_word] ^= upd_q;
        model_bytes[upd_slot] += int'(upd_bytes);
        if (model_bytes[upd_slot] >= model_k[upd_slot] * 4096 && model_k[upd_slot] != 0) begin
          for (int parity = 0; parity < 2; parity++) begin
            for (int w = 0; w < 256; w++) begin
              drain_word_t item;
              item.data = parity == 1 ? model_q[upd_slot][w] : model_p[upd_slot][w];
              item.last = w == 255;
              item.parity = parity[0];
              item.ttag = model_ttag[upd_slot];
              drain_queue.push_back(item);
            end
          end
          model_k[upd_slot] = 0;
        end
      end
      if (!upd_valid || upd_ready) begin
        if (update_queue.size() > 0) begin
          update_t item;
          item = update_queue.pop_front();
          upd_valid <= 1'b1;
          upd_slot <= item.slot;
          upd_epoch <= item.epoch;
          upd_word <= item.word;
          upd_bytes <= item.bytes;
          upd_p <= item.p;
          upd_q <= item.q;
        end else begin
          upd_valid <= 1'b0;
        end
      end

      // Drain receiver: every valid word at the pins is a transfer, and none
      // may come in the third cycle of drn_ready low or later
      if (drn_valid) begin
        drain_word_t expected;
        if (ready_low >= 3) begin
          fail("drain word presented after the advance stop");
        end
        if (collect) begin
          expected.data = drn_data;
          expected.last = drn_last;
          expected.parity = drn_parity;
          expected.ttag = drn_ttag;
          collected.push_back(expected);
        end else if (drain_queue.size() == 0) begin
          fail("unexpected drain word");
        end else begin
          expected = drain_queue.pop_front();
          if (drn_data !== expected.data || drn_last !== expected.last || drn_parity !== expected.parity || drn_ttag !== expected.ttag) begin
            fail($sformatf("drain word %h last %b parity %b ttag %h, expected %h %b %b %h", drn_data, drn_last, drn_parity, drn_ttag, expected.data, expected.last, expected.parity, expected.ttag));
          end
        end
        if (first_word_cycle < 0) begin
          first_word_cycle <= cycle;
        end
        last_word_cycle <= cycle;
        words_out <= words_out + 1;
      end
      if (u_slots.do_abort[1] && u_slots.do_complete[1]) begin
        collisions <= collisions + 1;
      end
      ready_low <= drn_ready_pin ? 0 : ready_low + 1;
      drn_ready_pin <= $urandom_range(99) < ready_percent;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic open_slot(input int slot, input logic [15:0] ttag, input int k);
    cfg_write(8'h10 + 8'(slot), {1'b1, 11'd0, 4'(k), ttag});
    model_k[slot] = k;
    model_ttag[slot] = ttag;
    model_bytes[slot] = 0;
    for (int w = 0; w < 256; w++) begin
      model_p[slot][w] = '0;
      model_q[slot][w] = '0;
    end
  endtask

  task automatic abort_slot(input int slot);
    cfg_write(8'h10 + 8'(slot), {1'b0, 11'd0, 4'd1, 16'h0000});
    model_k[slot] = 0;
  endtask

  task automatic push_update(input int slot, input int word, input int bytes);
    update_t item;
    item.slot = 2'(slot);
    item.epoch = epoch[slot];
    item.word = 8'(word);
    item.bytes = 5'(bytes);
    item.p = {$urandom, $urandom, $urandom, $urandom};
    item.q = {$urandom, $urandom, $urandom, $urandom};
    update_queue.push_back(item);
  endtask

  task automatic push_strip(input int slot);
    for (int w = 0; w < 256; w++) begin
      push_update(slot, w, 16);
    end
  endtask

  task automatic wait_drained();
    int limit;
    limit = cycle + 20000;
    while ((update_queue.size() > 0 || drain_queue.size() > 0 || !parity_idle) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("drain did not finish, %0d words left", drain_queue.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_state(input int slot, input logic drain, input logic hit_ttag, input logic [15:0] ttag);
    lkp_ttag = ttag;
    #0.1;
    if (hit_ttag != (lkp_hit && lkp_slot == 2'(slot))) begin
      fail($sformatf("lookup of TTAG %h in slot %0d gave hit %b slot %0d", ttag, slot, lkp_hit, lkp_slot));
    end
    if (slot_drain[slot] != drain) begin
      fail($sformatf("slot %0d drain flag %b", slot, slot_drain[slot]));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int cycles;
    int aborts_won;
    int drains_won;
    int epoch_before;

    clear = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = 8'h00;
    cfg_data = 32'h0;
    lkp_ttag = 16'h0;
    for (int s = 0; s < 4; s++) begin
      model_k[s] = 0;
      model_bytes[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Reset coefficients
    if (coef_p[3] != 8'h01 || coef_q[0] != 8'h01 || coef_q[8] != 8'h1D || coef_q[9] != 8'h3A) begin
      fail("coefficient reset values");
    end
    cfg_write(8'h09, 32'h0000_5A3C);
    if (coef_p[9] != 8'h3C || coef_q[9] != 8'h5A) begin
      fail("coefficient write");
    end
    cfg_write(8'h0A, 32'h0000_FFFF);
    if (coef_p[9] != 8'h3C || coef_q[9] != 8'h5A) begin
      fail("write to an unlisted address changed a coefficient");
    end

    // One k = 1 stripe at full drain rate
    open_slot(1, 16'h0101, 1);
    expect_state(1, 1'b0, 1'b1, 16'h0101);
    push_strip(1);
    wait_drained();
    cycles = last_word_cycle - first_word_cycle + 1;
    $display("k = 1 drain: %0d words in %0d cycles", words_out, cycles);
    if (words_out != 512 || cycles > 516) begin
      fail("drain rate");
    end
    expect_state(1, 1'b0, 1'b0, 16'h0101);

    // Two stripes complete in the order 2, 0 and drain in that order, with
    // the receiver stopping the port often
    ready_percent = 60;
    open_slot(0, 16'hA000, 2);
    open_slot(2, 16'hB222, 1);
    for (int w = 0; w < 256; w++) begin
      push_update(0, w, 16);
      push_update(2, w, 16);
    end
    push_strip(0);
    wait_drained();
    ready_percent = 100;

    // Three stripes wait in DRAIN behind a slow receiver and leave in the
    // order in which they completed
    ready_percent = 10;
    open_slot(3, 16'h0003, 1);
    open_slot(1, 16'h0001, 1);
    open_slot(2, 16'h0002, 1);
    push_strip(3);
    push_strip(1);
    push_strip(2);
    while (update_queue.size() > 0 || !pipe_idle) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (slot_drain != 4'b1000) begin
      fail($sformatf("drain head %b with three slots waiting", slot_drain));
    end
    ready_percent = 100;
    wait_drained();

    // A k = 3 stripe filled from partial words
    open_slot(3, 16'h3333, 3);
    for (int i = 0; i < 3 * 4096 / 8; i++) begin
      push_update(3, $urandom_range(255), 8);
    end
    wait_drained();

    // Abort: the slot is free at once, one cancel pulse comes, and a new
    // stripe in it starts from zero
    open_slot(0, 16'hC000, 1);
    for (int w = 0; w < 100; w++) begin
      push_update(0, w, 16);
    end
    repeat (30) @(negedge clk);
    epoch_before = epoch[0];
    abort_slot(0);
    if (epoch[0] != epoch_before + 1) begin
      fail("abort did not give one cancel pulse");
    end
    expect_state(0, 1'b0, 1'b0, 16'hC000);
    wait_drained();
    open_slot(0, 16'hC001, 1);
    push_strip(0);
    wait_drained();

    // An abort that meets the completion of its stripe: either the abort
    // wins and nothing drains, or the stripe drains whole under its TTAG.
    // The offset sweep puts the abort before, in and after the cycle of
    // completion.
    aborts_won = 0;
    drains_won = 0;
    for (int offset = 0; offset < 12; offset++) begin
      open_slot(1, 16'h3A12, 1);
      for (int w = 0; w < 255; w++) begin
        push_update(1, w, 16);
      end
      while (update_queue.size() > 0 || !pipe_idle) begin
        @(negedge clk);
      end
      model_k[1] = 0;
      collect = 1'b1;
      push_update(1, 255, 16);
      repeat (offset) @(negedge clk);
      abort_slot(1);
      while (!parity_idle) begin
        @(negedge clk);
      end
      repeat (8) @(negedge clk);
      collect = 1'b0;
      expect_state(1, 1'b0, 1'b0, 16'h3A12);
      if (collected.size() == 0) begin
        aborts_won++;
      end else if (collected.size() == 512) begin
        drains_won++;
        for (int i = 0; i < 512; i++) begin
          drain_word_t item;
          item = collected[i];
          if (item.data !== (i < 256 ? model_p[1][i % 256] : model_q[1][i % 256]) || item.last !== (i % 256 == 255) || item.parity !== (i >= 256) || item.ttag !== 16'h3A12) begin
            fail($sformatf("offset %0d: drain word %0d of an abort that met completion is %h", offset, i, item.data));
            break;
          end
        end
      end else begin
        fail($sformatf("offset %0d: %0d drain words after an abort that met completion", offset, collected.size()));
      end
      collected.delete();

      // The slot opens again and is freed by its own drain
      open_slot(1, 16'h3A13, 1);
      push_strip(1);
      wait_drained();
      expect_state(1, 1'b0, 1'b0, 16'h3A13);
    end
    $display("abort against completion: abort won %0d, drain won %0d, same cycle %0d", aborts_won, drains_won, collisions);
    if (aborts_won == 0 || drains_won == 0 || collisions == 0) begin
      fail("abort sweep missed the cycle of completion");
    end

    // A write with k = 0 or 11 opens nothing
    cfg_write(8'h12, {1'b1, 11'd0, 4'd0, 16'h0BAD});
    cfg_write(8'h12, {1'b1, 11'd0, 4'd11, 16'h0BAD});
    expect_state(2, 1'b0, 1'b0, 16'h0BAD);

    // Clear frees every slot
    open_slot(2, 16'h2222, 2);
    @(negedge clk);
    clear = 1'b1;
    repeat (3) @(negedge clk);
    clear = 1'b0;
    model_k[2] = 0;
    expect_state(2, 1'b0, 1'b0, 16'h2222);

    if (errors == 0 && drain_queue.size() == 0) begin
      $display("PASS rpe_drain_tb");
    end else begin
      $display("FAIL rpe_drain_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL rpe_drain_tb: timeout");
    $finish;
  end

endmodule
