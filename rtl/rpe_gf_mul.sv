// ============================================================================
// rpe_gf_mul.sv
// GF(2^8) P and Q products of the read-back stream
// ============================================================================

module rpe_gf_mul #(
  parameter int LANES = 16
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            rb_valid,
  output logic            rb_ready,
  input  logic [1:0]      rb_slot,
  input  logic            rb_cancelled,
  input  logic [3:0]      rb_strip,
  input  logic [7:0]      rb_word,
  input  logic [4:0]      rb_bytes,
  input  logic [127:0]    rb_data,

  input  logic [9:0][7:0] coef_p,
  input  logic [9:0][7:0] coef_q,
  input  logic [3:0]      slot_cancel,

  output logic            upd_valid,
  input  logic            upd_ready,
  output logic [1:0]      upd_slot,
  output logic            upd_cancelled,
  output logic [7:0]      upd_word,
  output logic [4:0]      upd_bytes,
  output logic [127:0]    upd_p,
  output logic [127:0]    upd_q
);

  localparam int PASSES = 16 / LANES;

  typedef struct packed {
    logic [1:0]   slot;
    logic [7:0]   word;
    logic [4:0]   bytes;
    logic [7:0]   coef_p;
    logic [7:0]   coef_q;
    logic [127:0] data;
  } entry_t;

  // Product modulo x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
  function automatic logic [7:0] gf_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] sum;
    logic [7:0] term;
    sum = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        sum = sum ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return sum;
  endfunction

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  // rb_ready comes from a register, so the parity arbiter's grant does not
  // ripple back into the staging SRAM read logic in the same cycle.
  logic   head_valid;
  logic   spare_valid;
  entry_t head;
  entry_t spare;
  entry_t incoming;
  logic   head_pop;
  logic   take;

  assign rb_ready = !spare_valid;
  assign take = rb_valid && rb_ready;

  // Coefficients of the strip, chosen on entry
  always_comb begin
    incoming.slot = rb_slot;
    incoming.word = rb_word;
    incoming.bytes = rb_bytes;
    incoming.data = rb_data;
    incoming.coef_p = 8'h00;
    incoming.coef_q = 8'h00;
    for (int i = 0; i < 10; i++) begin
      if (rb_strip == 4'(i)) begin
        incoming.coef_p = coef_p[i];
        incoming.coef_q = coef_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head <= spare_valid ? spare : incoming;
    end
    if (take && head_valid && !head_pop) begin
      spare <= incoming;
    end
  end

  // Cancelled bits of the two entries and the update register
  logic head_cancelled;
  logic spare_cancelled;
  logic incoming_cancel;
  logic head_cancel;
  logic spare_cancel;
  logic upd_cancel;

  assign incoming_cancel = rb_cancelled || slot_cancel[rb_slot];
  assign head_cancel = head_cancelled || slot_cancel[head.slot];
  assign spare_cancel = spare_cancelled || slot_cancel[spare.slot];
  assign upd_cancel = upd_cancelled || slot_cancel[upd_slot];

  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head_cancelled <= spare_valid ? spare_cancel : incoming_cancel;
    end else begin
      head_cancelled <= head_cancel;
    end
    if (take && head_valid && !head_pop) begin
      spare_cancelled <= incoming_cancel;
    end else begin
      spare_cancelled <= spare_cancel;
    end
    if (head_pop) begin
      upd_cancelled <= head_cancel;
    end else begin
      upd_cancelled <= upd_cancel;
    end
  end

  // ==========================================================================
  // Multipliers and update register
  // ==========================================================================

  logic             pass;
  logic             out_free;
  logic [LANES*8-1:0] data_part;
  logic [LANES*8-1:0] product_p;
  logic [LANES*8-1:0] product_q;

  assign out_free = !upd_valid || upd_ready;

  always_comb begin
    data_part = head.data[LANES*8-1:0];
    if (PASSES == 2 && pass) begin
      data_part = head.data[127:128-LANES*8];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign product_p[lane*8 +: 8] = gf_product(data_part[lane*8 +: 8], head.coef_p);
    assign product_q[lane*8 +: 8] = gf_product(data_part[lane*8 +: 8], head.coef_q);
  end

  if (PASSES == 1) begin : g_one_pass

    assign pass = 1'b0;
    assign head_pop = head_valid && out_free;

    always_ff @(posedge clk) begin
      if (head_pop) begin
        upd_p <= product_p;
        upd_q <= product_q;
      end
    end

  end else begin : g_two_passes

    // Lanes 0 to 7 in the first cycle, 8 to 15 in the second
    logic [63:0] low_p;
    logic [63:0] low_q;
    logic        pass_q;

    assign pass = pass_q;
    assign head_pop = head_valid && pass_q && out_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pass_q <= 1'b0;
      end else if (head_valid && !pass_q) begin
        pass_q <= 1'b1;
      end else if (head_pop) begin
        pass_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (head_valid && !pass_q) begin
        low_p <= product_p;
        low_q <= product_q;
      end
      if (head_pop) begin
        upd_p <= {product_p, low_p};
        upd_q <= {product_q, low_q};
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (head_pop) begin
      upd_valid <= 1'b1;
    end else if (upd_ready) begin
      upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      upd_slot <= head.slot;
      upd_word <= head.word;
      upd_bytes <= head.bytes;
    end
  end

endmodule
