// ============================================================================
// rpe_parity_tb.sv
// Directed unit testbench of the parity banks
// ============================================================================

`timescale 1ns/1ps

module rpe_parity_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Device under test and banks
  // ==========================================================================

  logic              upd_valid;
  logic              upd_ready;
  logic [1:0]        upd_slot;
  logic              upd_cancelled;
  logic [7:0]        upd_word;
  logic [4:0]        upd_bytes;
  logic [127:0]      upd_p;
  logic [127:0]      upd_q;
  logic [3:0]        slot_cancel;
  logic [3:0]        map_clear;
  logic              wb_valid;
  logic [1:0]        wb_slot;
  logic [4:0]        wb_bytes;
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

  rpe_parity dut (.*);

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
    logic [1:0] slot;
    logic       parity;
    logic [7:0] word;
  } read_t;

  logic [127:0] model_p [4][256];
  logic [127:0] model_q [4][256];
  int           model_bytes [4];
  int           counted_bytes [4];

  // The update source counts each slot's cancel pulses. An update is
  // cancelled once a pulse of its slot has passed since it was made.
  int           epoch [4];
  int           upd_epoch;

  assign upd_cancelled = upd_epoch != epoch[upd_slot];

  update_t      update_queue [$];
  read_t        read_queue [$];
  logic [127:0] expect_queue [$];

  int errors = 0;
  int cycle = 0;
  int update_stalls = 0;
  int read_wait = 0;
  int read_wait_max = 0;
  int read_wait_total = 0;
  int reads_done = 0;
  int forward_1 = 0;
  int forward_2 = 0;
  int grant_cycle [$];

  // Update pacing: a word comes at least update_spacing cycles after the one
  // before it, and one cycle after that one was taken, as from rpe_gf_mul
  int update_spacing = 1;
  int update_gap_pct = 0;
  int update_next = 0;

  // ==========================================================================
  // Drivers and monitors
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      upd_valid <= 1'b0;
      dr_req <= 1'b0;
    end else begin

      // Update source
      if (upd_valid && upd_ready) begin
        if (!upd_cancelled) begin
          model_p[upd_slot][upd_word] ^= upd_p;
          model_q[upd_slot][upd_word] ^= upd_q;
          model_bytes[upd_slot] += int'(upd_bytes);
        end
      end
      if (upd_valid && !upd_ready) begin
        update_stalls <= update_stalls + 1;
      end
      if (!upd_valid || upd_ready) begin
        if (update_queue.size() > 0 && cycle + 1 >= update_next) begin
          update_t item;
          item = update_queue.pop_front();
          update_next = cycle + 1 + update_spacing;
          if ($urandom_range(99) < update_gap_pct) begin
            update_next += $urandom_range(3, 1);
          end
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

      // Drain reads
      if (dr_req && dr_grant) begin
        expect_queue.push_back(dr_parity ? model_q[dr_slot][dr_word] : model_p[dr_slot][dr_word]);
        grant_cycle.push_back(cycle);
        read_wait_max <= read_wait > read_wait_max ? read_wait : read_wait_max;
        read_wait <= 0;
      end else if (dr_req) begin
        read_wait <= read_wait + 1;
        read_wait_total <= read_wait_total + 1;
      end
      if (!dr_req || dr_grant) begin
        if (read_queue.size() > 0) begin
          read_t item;
          item = read_queue.pop_front();
          dr_req <= 1'b1;
          dr_slot <= item.slot;
          dr_parity <= item.parity;
          dr_word <= item.word;
        end else begin
          dr_req <= 1'b0;
        end
      end

      if (dr_rvalid) begin
        logic [127:0] expected;
        int           issued;
        expected = expect_queue.pop_front();
        issued = grant_cycle.pop_front();
        reads_done <= reads_done + 1;
        if (cycle - issued != 2) begin
          $error("read data %0d cycles after its grant", cycle - issued);
          errors++;
        end
        if (dr_rdata !== expected) begin
          $error("drain read %h, expected %h", dr_rdata, expected);
          errors++;
        end
      end

      // Byte counts and forwarding activity
      if (wb_valid) begin
        counted_bytes[wb_slot] += int'(wb_bytes);
      end
      if (dut.s1_valid && dut.g_old[0].forward) begin
        forward_2 <= forward_2 + 1;
      end
      if (dut.s2_valid && dut.s2_forward[0]) begin
        forward_1 <= forward_1 + 1;
      end
    end
  end

  // Abort, as rpe_slots does it: a cancel pulse, then the map clear in the
  // next cycle. The model forgets the slot a cycle later, after the last
  // update that the pulse did not cancel.
  int abort_request = -1;
  int abort_pulse = -1;
  int abort_clear = -1;

  always @(posedge clk) begin
    slot_cancel <= 4'h0;
    map_clear <= 4'h0;
    abort_pulse <= -1;
    abort_clear <= -1;
    if (abort_request >= 0) begin
      slot_cancel[abort_request] <= 1'b1;
      abort_pulse <= abort_request;
      abort_request = -1;
    end
    if (abort_pulse >= 0) begin
      epoch[abort_pulse] <= epoch[abort_pulse] + 1;
      map_clear[abort_pulse] <= 1'b1;
      abort_clear <= abort_pulse;
    end
    if (abort_clear >= 0) begin
      for (int w = 0; w < 256; w++) begin
        model_p[abort_clear][w] = '0;
        model_q[abort_clear][w] = '0;
      end
      model_bytes[abort_clear] = 0;
      counted_bytes[abort_clear] = 0;
    end
  end

  task automatic abort_slot(input int slot);
    abort_request = slot;
    repeat (3) @(posedge clk);
  endtask

  function automatic update_t make_update(input int slot, input int word);
    update_t item;
    item.slot = 2'(slot);
    item.epoch = epoch[slot];
    item.word = 8'(word);
    item.bytes = 5'(1 + $urandom_range(15));
    item.p = {$urandom, $urandom, $urandom, $urandom};
    item.q = {$urandom, $urandom, $urandom, $urandom};
    return item;
  endfunction

  task automatic push_update(input int slot, input int word);
    update_queue.push_back(make_update(slot, word));
  endtask

  task automatic push_read(input int slot, input int parity, input int word);
    read_t item;
    item.slot = 2'(slot);
    item.parity = parity[0];
    item.word = 8'(word);
    read_queue.push_back(item);
  endtask

  task automatic wait_quiet();
    while (update_queue.size() > 0 || read_queue.size() > 0 || upd_valid || dr_req || !pipe_idle || expect_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_slot(input int slot);
    for (int w = 0; w < 256; w++) begin
      push_read(slot, 0, w);
      push_read(slot, 1, w);
    end
    wait_quiet();
    if (counted_bytes[slot] != model_bytes[slot]) begin
      $error("slot %0d counted %0d bytes, expected %0d", slot, counted_bytes[slot], model_bytes[slot]);
      errors++;
    end
  endtask

  task automatic expect_activity(input logic seen, input string message);
    if (!seen) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic report(input string name);
    $display("%-34s stalls %4d  forward d1 %4d  d2 %4d  errors %0d", name, update_stalls, forward_1, forward_2, errors);
    update_stalls = 0;
    forward_1 = 0;
    forward_2 = 0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int start;
    int cycles;

    upd_valid = 1'b0;
    dr_req = 1'b0;
    upd_epoch = 0;
    for (int s = 0; s < 4; s++) begin
      epoch[s] = 0;
      model_bytes[s] = 0;
      counted_bytes[s] = 0;
      for (int w = 0; w < 256; w++) begin
        model_p[s][w] = '0;
        model_q[s][w] = '0;
      end
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // First write over unknown bank contents reads as zero
    push_update(0, 7);
    wait_quiet();
    check_slot(0);
    report("first write");

    // Distance 1: the same word back to back
    for (int i = 0; i < 4; i++) begin
      push_update(0, 9);
    end
    wait_quiet();
    check_slot(0);
    expect_activity(forward_1 > 0, "no distance-1 forward");
    report("distance 1");

    // Distance 2: one other word between
    for (int i = 0; i < 4; i++) begin
      push_update(0, 20);
      push_update(0, 21);
    end
    wait_quiet();
    check_slot(0);
    expect_activity(forward_2 > 0 && forward_1 == 0, "no distance-2 forward");
    report("distance 2");

    // Distance 3: two other words between, the read waits for the write
    for (int i = 0; i < 4; i++) begin
      push_update(0, 40);
      push_update(0, 41);
      push_update(0, 42);
    end
    wait_quiet();
    check_slot(0);
    expect_activity(update_stalls > 0 && forward_1 == 0 && forward_2 == 0, "no distance-3 wait");
    report("distance 3");

    // Distances 4 to 7
    for (int gap = 3; gap < 7; gap++) begin
      for (int i = 0; i < 3; i++) begin
        push_update(1, 60);
        for (int j = 0; j < gap; j++) begin
          push_update(1, 61 + j);
        end
      end
    end
    wait_quiet();
    check_slot(1);
    report("distances 4 to 7");

    // Random updates over a few words of every slot
    for (int i = 0; i < 4000; i++) begin
      push_update($urandom_range(3), $urandom_range(11));
    end
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      check_slot(s);
    end
    report("random, 12 words per slot");

    // Abort with updates in flight: nothing of the cancelled updates remains
    for (int i = 0; i < 64; i++) begin
      push_update(2, i % 8);
    end
    repeat (20) @(posedge clk);
    abort_slot(2);
    wait_quiet();
    check_slot(2);
    for (int i = 0; i < 32; i++) begin
      push_update(2, i % 5);
    end
    wait_quiet();
    check_slot(2);

    // Abort at every offset into a short burst, so each stage meets it
    for (int offset = 0; offset < 8; offset++) begin
      for (int i = 0; i < 3; i++) begin
        push_update(2, 30 + i);
      end
      repeat (offset) @(posedge clk);
      abort_slot(2);
      wait_quiet();
      check_slot(2);
    end
    report("abort in flight");

    // Map clear leaves old bank contents unread
    abort_slot(3);
    wait_quiet();
    check_slot(3);
    push_update(3, 3);
    wait_quiet();
    check_slot(3);
    report("cleared slot reads zero");

    // A streaming PDU and a streaming drain of another slot share the banks
    for (int w = 0; w < 256; w++) begin
      push_update(1, w);
    end
    for (int w = 0; w < 256; w++) begin
      push_update(2, w);
    end
    abort_slot(0);
    for (int w = 0; w < 256; w++) begin
      push_update(0, w);
    end
    wait_quiet();
    report("fill slots 0 to 2");
    // The drain streams first and the update stream joins it in phase: the
    // updates may wait two cycles at their start, the drain never waits
    start = cycle;
    read_wait_total = 0;
    for (int w = 0; w < 256; w++) begin
      push_read(2, 0, w);
    end
    for (int w = 0; w < 256; w++) begin
      push_read(2, 1, w);
    end
    repeat (5 + $urandom_range(3)) @(posedge clk);
    for (int w = 0; w < 256; w++) begin
      push_update(1, w);
    end
    wait_quiet();
    cycles = cycle - start;
    $display("drain of 512 words with a 256-word update stream: %0d cycles, drain waits %0d, update waits %0d", cycles, read_wait_total, update_stalls);
    if (read_wait_total != 0 || update_stalls > 2 || cycles > 520) begin
      $error("drain and update stream did not share the banks");
      errors++;
    end
    check_slot(1);
    report("stream with drain");

    // Both start together
    start = cycle;
    read_wait_total = 0;
    for (int w = 0; w < 256; w++) begin
      push_update(1, w);
    end
    for (int w = 0; w < 256; w++) begin
      push_read(0, 0, w);
    end
    for (int w = 0; w < 256; w++) begin
      push_read(0, 1, w);
    end
    wait_quiet();
    cycles = cycle - start;
    $display("both start together: %0d cycles, drain waits %0d, update waits %0d", cycles, read_wait_total, update_stalls);
    if (read_wait_total + update_stalls > 2 || cycles > 520) begin
      $error("drain and update stream did not share the banks");
      errors++;
    end
    check_slot(1);
    report("stream and drain start together");

    // An update stream that holds one bank does not hold up the drain
    read_wait_max = 0;
    // Banks 0, 1, 0, 2, 0, 3 ... issue every cycle and keep bank 0 busy with
    // a read or a write in each one
    for (int i = 0; i < 400; i++) begin
      if (i % 2 == 0) begin
        push_update(0, 4 * ((i / 2) % 64));
      end else begin
        push_update(0, 4 * ((i / 2) % 64) + 1 + (i / 2) % 3);
      end
    end
    repeat (10) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      push_read(1, 0, 4 * i);
    end
    wait_quiet();
    $display("longest drain wait under one-bank update stream: %0d cycles", read_wait_max);
    if (read_wait_max > 3) begin
      $error("drain read held up by updates");
      errors++;
    end
    check_slot(0);
    report("one-bank stream and drain");

    // Drain against one update every two cycles, as from 8 lanes. First
    // writes need no read and keep their rate, and later writes still get
    // through. The drain starts first and loses at most three cycles, to the
    // write-backs in flight when it starts.
    for (int pass = 0; pass < 2; pass++) begin
      string kind;
      kind = pass == 0 ? "first writes" : "rewrites";
      if (pass == 0) begin
        abort_slot(1);
      end
      update_spacing = 2;
      update_stalls = 0;
      cycles = cycle;
      for (int w = 0; w < 256; w++) begin
        push_update(1, w);
      end
      repeat (20 + $urandom_range(3)) @(posedge clk);
      read_wait_total = 0;
      for (int w = 0; w < 256; w++) begin
        push_read(2, 0, w);
      end
      for (int w = 0; w < 256; w++) begin
        push_read(2, 1, w);
      end
      while (update_queue.size() > 0 || upd_valid) begin
        @(posedge clk);
      end
      cycles = cycle - cycles;
      wait_quiet();
      update_spacing = 1;
      $display("drain with updates every two cycles, %s: drain waits %0d, %0d update cycles, update waits %0d",
               kind, read_wait_total, cycles, update_stalls);
      if (read_wait_total > 3) begin
        $error("drain lost its rate to updates every two cycles");
        errors++;
      end
      if (pass == 0 && cycles > 2 * 256 + 2) begin
        $error("first writes every two cycles lost their rate");
        errors++;
      end
      check_slot(1);
      report({"half rate, ", kind});
    end

    // Drain against a gapped stream of rewrites at up to one word a cycle
    update_gap_pct = 30;
    for (int i = 0; i < 3; i++) begin
      for (int w = 0; w < 256; w++) begin
        push_update(1, (w + 40 * i) % 256);
      end
    end
    repeat (20 + $urandom_range(3)) @(posedge clk);
    read_wait_total = 0;
    for (int w = 0; w < 256; w++) begin
      push_read(2, 0, w);
    end
    for (int w = 0; w < 256; w++) begin
      push_read(2, 1, w);
    end
    wait_quiet();
    update_gap_pct = 0;
    $display("drain with a gapped update stream: drain waits %0d, update waits %0d", read_wait_total, update_stalls);
    if (read_wait_total > 3) begin
      $error("drain lost its rate to a gapped update stream");
      errors++;
    end
    check_slot(1);
    report("gapped stream and drain");

    if (errors == 0) begin
      $display("PASS rpe_parity_tb");
    end else begin
      $display("FAIL rpe_parity_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL rpe_parity_tb: timeout");
    $finish;
  end

endmodule
