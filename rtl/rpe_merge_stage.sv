// ============================================================================
// rpe_merge_stage.sv
// Weighted merge stage with skid register
// ============================================================================

module rpe_merge_stage #(
  parameter int WIDTH = 533,
  parameter int UPSTREAM_WEIGHT = 0,
  parameter bit LOCAL_INPUTS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             up_valid,
  input  logic             up_valid_next,
  input  logic [WIDTH-1:0] up_data,
  output logic             up_ready,

  input  logic             a_valid,
  input  logic             a_valid_next,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_take,

  input  logic             b_valid,
  input  logic             b_valid_next,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_take,

  output logic             out_valid,
  output logic             out_valid_next,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int TURNS = UPSTREAM_WEIGHT + 2;
  localparam int TURN_BITS = (TURNS > 2) ? $clog2(TURNS) : 1;
  localparam logic [TURN_BITS-1:0] TURN_A = TURN_BITS'(UPSTREAM_WEIGHT);
  localparam logic [TURN_BITS-1:0] TURN_B = TURN_BITS'(UPSTREAM_WEIGHT + 1);
  localparam int GROUPS = (WIDTH + 31) / 32;

  // A stage without upstream or local inputs leaves them out here, because
  // the flow keeps the hierarchy and would not see the tied-off ports.
  localparam bit UPSTREAM = (UPSTREAM_WEIGHT > 0);

  // Source order in the one-hot selects
  localparam int SOURCE_SKID = 0;
  localparam int SOURCE_UP = 1;
  localparam int SOURCE_A = 2;
  localparam int SOURCE_B = 3;

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             u_valid;
  logic             u_valid_next;
  logic             a_here;
  logic             a_here_next;
  logic             b_here;
  logic             b_here_next;

  assign a_here = LOCAL_INPUTS && a_valid;
  assign b_here = LOCAL_INPUTS && b_valid;
  assign a_here_next = LOCAL_INPUTS && a_valid_next;
  assign b_here_next = LOCAL_INPUTS && b_valid_next;

  // ==========================================================================
  // Weighted turn
  // ==========================================================================

  // Grants and the following turn for one set of source valids
  function automatic logic [TURN_BITS+2:0] arbitrate(
    input logic [TURN_BITS-1:0] turn_now,
    input logic                 u,
    input logic                 a,
    input logic                 b
  );
    logic                 grant_u;
    logic                 grant_a;
    logic                 grant_b;
    logic [TURN_BITS-1:0] turn_after;

    grant_u = 1'b0;
    grant_a = 1'b0;
    grant_b = 1'b0;
    turn_after = turn_now;
    if (turn_now == TURN_A) begin
      if (a) begin
        grant_a = 1'b1;
        turn_after = TURN_B;
      end else if (b) begin
        grant_b = 1'b1;
        turn_after = '0;
      end else if (u) begin
        grant_u = 1'b1;
      end
    end else if (turn_now == TURN_B) begin
      if (b) begin
        grant_b = 1'b1;
        turn_after = '0;
      end else if (u) begin
        grant_u = 1'b1;
        turn_after = (UPSTREAM_WEIGHT > 1) ? TURN_BITS'(1) : TURN_A;
      end else if (a) begin
        grant_a = 1'b1;
      end
    end else begin
      if (u) begin
        grant_u = 1'b1;
        turn_after = turn_now + TURN_BITS'(1);
      end else if (a) begin
        grant_a = 1'b1;
        turn_after = TURN_B;
      end else if (b) begin
        grant_b = 1'b1;
        turn_after = '0;
      end
    end
    return {grant_u, grant_a, grant_b, turn_after};
  endfunction

  logic                 out_free;
  logic [TURN_BITS+2:0] arbitration;
  logic [TURN_BITS+2:0] arbitration_next;
  logic [TURN_BITS-1:0] turn;
  logic [TURN_BITS-1:0] turn_next;
  logic [TURN_BITS-1:0] turn_following;
  logic                 grant_u_next;
  logic                 grant_a_next;
  logic                 grant_b_next;
  logic [3:0]           source_next;

  assign out_free = !out_valid || out_ready;
  assign arbitration = arbitrate(turn, u_valid, a_here, b_here);
  assign turn_following = arbitration[TURN_BITS-1:0];
  assign turn_next = out_free ? turn_following : turn;
  assign out_valid_next = out_free ? (u_valid || a_here || b_here) : out_valid;

  assign arbitration_next = arbitrate(turn_next, u_valid_next, a_here_next, b_here_next);
  assign grant_u_next = arbitration_next[TURN_BITS+2];
  assign grant_a_next = arbitration_next[TURN_BITS+1];
  assign grant_b_next = arbitration_next[TURN_BITS];

  assign source_next[SOURCE_SKID] = grant_u_next && skid_valid_next;
  assign source_next[SOURCE_UP] = grant_u_next && !skid_valid_next;
  assign source_next[SOURCE_A] = grant_a_next;
  assign source_next[SOURCE_B] = grant_b_next;

  // The grant of the next cycle is computed from the next state of every
  // valid and registered here, so the wide output mux is selected straight
  // from registers. The control copy serves the takes and the skid.
  logic [3:0] source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
    end else begin
      source <= source_next;
    end
  end

  logic grant_u;
  logic load;

  assign grant_u = source[SOURCE_SKID] || source[SOURCE_UP];
  assign load = out_free && (u_valid || a_here || b_here);
  assign a_take = out_free && source[SOURCE_A];
  assign b_take = out_free && source[SOURCE_B];

  // ==========================================================================
  // Upstream input and skid register
  // ==========================================================================

  // up_ready comes straight from the skid register, so no ready path runs
  // back through the chain.
  if (UPSTREAM) begin : g_upstream
    logic skid_clk;
    logic skid_load;
    logic arrive;

    assign up_ready = !skid_valid;
    assign arrive = up_valid && !skid_valid;
    assign u_valid = skid_valid || arrive;
    assign u_valid_next = skid_valid_next || up_valid_next;
    assign skid_load = arrive && !(out_free && grant_u);
    assign skid_valid_next = skid_load || (skid_valid && !(out_free && grant_u));

    // The skid data register is clocked on every arrival, whether or not
    // the beat also passes on, since it is read only while skid_valid is
    // set. Its gate enable then leaves out out_ready, which at the output
    // stage is the egr_tready port, and whose port budget left the gate's
    // enable 52 ps short at placement.
    rpe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (arrive),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= up_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid_next;
      end
    end
  end else begin : g_no_upstream
    assign up_ready = 1'b0;
    assign u_valid = 1'b0;
    assign u_valid_next = 1'b0;
    assign skid_valid = 1'b0;
    assign skid_valid_next = 1'b0;
    assign skid_data = '0;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The output register also loads during reset, when every select is clear,
  // so the egress data ports are known from reset on.
  logic out_clk;
  logic out_enable;

  assign out_enable = load || !rst_n;

  rpe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // One copy of the select per 32 bits, kept apart from the control copy and
  // from each other in synthesis, so no select drives more than 32 mux inputs.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = 32 * g;
    localparam int SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic [3:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= '0;
      end else begin
        select <= source_next;
      end
    end

    always_ff @(posedge out_clk) begin
      out_data[LOW +: SIZE] <= ({SIZE{select[SOURCE_SKID]}} & skid_data[LOW +: SIZE])
                             | ({SIZE{select[SOURCE_UP]}} & up_data[LOW +: SIZE])
                             | ({SIZE{select[SOURCE_A]}} & a_data[LOW +: SIZE])
                             | ({SIZE{select[SOURCE_B]}} & b_data[LOW +: SIZE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      turn <= '0;
    end else begin
      out_valid <= out_valid_next;
      turn <= turn_next;
    end
  end

endmodule
