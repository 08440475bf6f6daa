// ============================================================================
// rpe_gf_mul_tb.sv
// Unit testbench of the GF(2^8) multipliers
// ============================================================================

`timescale 1ns/1ps

module rpe_gf_mul_tb #(
  parameter int LANES = 16
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic            rb_valid;
  logic            rb_ready;
  logic [1:0]      rb_slot;
  logic            rb_cancelled;
  logic [3:0]      rb_strip;
  logic [7:0]      rb_word;
  logic [4:0]      rb_bytes;
  logic [127:0]    rb_data;
  logic [9:0][7:0] coef_p;
  logic [9:0][7:0] coef_q;
  logic [3:0]      slot_cancel;
  logic            upd_valid;
  logic            upd_ready;
  logic [1:0]      upd_slot;
  logic            upd_cancelled;
  logic [7:0]      upd_word;
  logic [4:0]      upd_bytes;
  logic [127:0]    upd_p;
  logic [127:0]    upd_q;

  rpe_gf_mul #(.LANES(LANES)) dut (.*);

  // Carry-less product, then the remainder modulo 0x11D
  function automatic logic [7:0] reference_product(input logic [7:0] a, input logic [7:0] b);
    logic [15:0] wide;
    wide = 16'h0000;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        wide = wide ^ (16'(a) << i);
      end
    end
    for (int i = 15; i >= 8; i--) begin
      if (wide[i]) begin
        wide = wide ^ (16'h011D << (i - 8));
      end
    end
    return wide[7:0];
  endfunction

  typedef struct {
    logic [1:0]   slot;
    logic         cancelled;
    int           taken;
    logic [7:0]   word;
    logic [4:0]   bytes;
    logic [127:0] p;
    logic [127:0] q;
  } product_t;

  product_t expected [$];
  int       errors = 0;
  int       sent = 0;
  int       received = 0;
  int       cycle = 0;
  int       first_cycle = 0;
  int       last_cycle = 0;
  int       send_percent = 100;
  int       ready_percent = 100;
  int       cancel_permille = 0;
  int       cancelled = 0;
  int       last_cancel [4] = '{-1, -1, -1, -1};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rb_valid <= 1'b0;
      upd_ready <= 1'b0;
      slot_cancel <= 4'h0;
    end else begin

      // Read-back source
      if (rb_valid && rb_ready) begin
        product_t item;
        item.slot = rb_slot;
        item.cancelled = rb_cancelled;
        item.taken = cycle;
        item.word = rb_word;
        item.bytes = rb_bytes;
        for (int lane = 0; lane < 16; lane++) begin
          item.p[lane*8 +: 8] = reference_product(rb_data[lane*8 +: 8], coef_p[rb_strip]);
          item.q[lane*8 +: 8] = reference_product(rb_data[lane*8 +: 8], coef_q[rb_strip]);
        end
        expected.push_back(item);
        sent <= sent + 1;
      end
      if (!rb_valid || rb_ready) begin
        rb_valid <= $urandom_range(99) < send_percent;
        rb_slot <= 2'($urandom);
        rb_cancelled <= $urandom_range(99) < 10;
        rb_strip <= 4'($urandom_range(9));
        rb_word <= 8'($urandom);
        rb_bytes <= 5'($urandom_range(1, 16));
        rb_data <= {$urandom, $urandom, $urandom, $urandom};
      end

      // Update sink: a word is cancelled if it came cancelled or its slot
      // had a cancel pulse from the cycle it was taken up to the last cycle
      if (upd_valid && upd_ready) begin
        product_t item;
        item = expected.pop_front();
        item.cancelled = item.cancelled || last_cancel[item.slot] >= item.taken;
        if (upd_slot !== item.slot || upd_cancelled !== item.cancelled || upd_word !== item.word || upd_bytes !== item.bytes || upd_p !== item.p || upd_q !== item.q) begin
          $display("ERROR word %0d: cancelled %b P %h Q %h, expected %b P %h Q %h", received, upd_cancelled, upd_p, upd_q, item.cancelled, item.p, item.q);
          errors++;
        end
        if (item.cancelled) begin
          cancelled <= cancelled + 1;
        end
        if (received == 0) begin
          first_cycle <= cycle;
        end
        last_cycle <= cycle;
        received <= received + 1;
      end
      upd_ready <= $urandom_range(99) < ready_percent;

      // Cancel pulses
      for (int s = 0; s < 4; s++) begin
        if (slot_cancel[s]) begin
          last_cancel[s] = cycle;
        end
        slot_cancel[s] <= $urandom_range(999) < cancel_permille;
      end
    end
  end

  initial begin
    int rate_words;
    int rate_cycles;

    for (int i = 0; i < 10; i++) begin
      coef_p[i] = 8'($urandom_range(1, 255));
      coef_q[i] = 8'($urandom_range(1, 255));
    end
    coef_p[0] = 8'h01;
    coef_q[9] = 8'h3A;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Full rate
    repeat (400) @(posedge clk);
    rate_words = received;
    rate_cycles = last_cycle - first_cycle + 1;

    // Random valid, ready and cancel pulses
    send_percent = 70;
    ready_percent = 60;
    cancel_permille = 15;
    repeat (4000) @(posedge clk);
    cancel_permille = 0;
    send_percent = 0;
    ready_percent = 100;
    repeat (20) @(posedge clk);

    $display("LANES %0d: %0d words in %0d cycles at full rate, %0d words in all, %0d cancelled", LANES, rate_words, rate_cycles, received, cancelled);
    if (cancelled == 0 || cancelled == received) begin
      $display("ERROR cancelled bit not exercised");
      errors++;
    end
    if (rate_words * (16 / LANES) < rate_cycles - 2) begin
      $display("ERROR rate below one word every %0d cycles", 16 / LANES);
      errors++;
    end
    if (received != sent || expected.size() != 0) begin
      $display("ERROR %0d words sent, %0d received", sent, received);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rpe_gf_mul_tb");
    end else begin
      $display("FAIL rpe_gf_mul_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
