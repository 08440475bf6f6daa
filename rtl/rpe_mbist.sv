// ============================================================================
// rpe_mbist.sv
// March C- on the ten slice SRAMs in parallel
// ============================================================================

module rpe_mbist (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                request,
  output logic                mb_active,
  output logic                clear,
  output logic                mbist_done,
  output logic [9:0]          mbist_fail,

  output logic [9:0]          mb_ce,
  output logic [9:0]          mb_we,
  output logic [9:0][7:0]     mb_addr,
  output logic [9:0][127:0]   mb_wd,
  input  logic [9:0][127:0]   mb_rd
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    RUN   = 2'd1,
    FLUSH = 2'd2,
    DONE  = 2'd3
  } state_t;

  state_t state;

  logic [1:0] compare_valid;
  logic       port_ce;

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The whole march runs once per background, all-zero then
  // checkerboard.
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;

  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic [7:0] op_address;
  logic       element_end;
  logic       march_end;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || (two_ops && phase);
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign op_address = descending ? ~address : address;
  assign element_end = (address == 8'hff) && (!two_ops || phase);
  assign march_end = element_end && (element == 3'd5) && background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!request) begin
            state <= IDLE;
          end else if (march_end) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!request) begin
            state <= IDLE;
          end else if (!port_ce && (compare_valid == 2'd0)) begin
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase <= 1'b0;
    end else begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        address <= address + 8'd1;
        if (element_end) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // Bit i of a word holds the value, inverted in the checkerboard where i
  // and the address differ in parity.
  logic         port_we;
  logic [7:0]   port_addr;
  logic [1:0]   port_wd;
  logic         even_bit;
  logic         odd_bit;

  assign even_bit = op_value ^ (background & op_address[0]);
  assign odd_bit = op_value ^ (background & !op_address[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
    end else begin
      port_ce <= (state == RUN) && request;
    end
  end

  always_ff @(posedge clk) begin
    port_we <= op_write;
    port_addr <= op_address;
    port_wd <= {odd_bit, even_bit};
  end

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      mb_ce[m] = port_ce;
      mb_we[m] = port_we;
      mb_addr[m] = port_addr;
      mb_wd[m] = {64{port_wd}};
    end
  end

  // ==========================================================================
  // Read compare
  // ==========================================================================

  // Stage 1 holds the read in the SRAM, stage 2 the presence of ones and
  // zeros among the even and odd bits of each SRAM, and stage 3 the fail
  // update. The expected values reach only the ten small stage-3 compares,
  // because two pattern bits fanned out to every read bit would need a deep
  // buffer tree right behind the SRAM outputs.
  localparam logic [127:0] EVEN_BITS = {64{2'b01}};

  logic [1:0]       expected_1;
  logic [1:0]       expected_2;
  logic [9:0]       even_ones;
  logic [9:0]       even_zeros;
  logic [9:0]       odd_ones;
  logic [9:0]       odd_zeros;
  logic [9:0]       mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= '0;
    end else begin
      compare_valid <= {compare_valid[0], port_ce && !port_we};
    end
  end

  always_ff @(posedge clk) begin
    expected_1 <= port_wd;
    expected_2 <= expected_1;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 10; m++) begin
      even_ones[m] <= |(mb_rd[m] & EVEN_BITS);
      even_zeros[m] <= |(~mb_rd[m] & EVEN_BITS);
      odd_ones[m] <= |(mb_rd[m] & ~EVEN_BITS);
      odd_zeros[m] <= |(~mb_rd[m] & ~EVEN_BITS);
    end
  end

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      mismatch[m] = (expected_2[0] ? even_zeros[m] : even_ones[m]) || (expected_2[1] ? odd_zeros[m] : odd_ones[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      mbist_fail <= '0;
    end else if (compare_valid[1]) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= (state != IDLE) && !request;
    end
  end

  assign mb_active = (state != IDLE);
  assign mbist_done = (state == DONE);

endmodule
