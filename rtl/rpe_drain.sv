// ============================================================================
// rpe_drain.sv
// Completed P and Q strips out on the drain port
// ============================================================================

module rpe_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic [3:0]       slot_drain,
  input  logic [3:0][15:0] slot_ttag,

  output logic             dr_req,
  output logic [1:0]       dr_slot,
  output logic             dr_parity,
  output logic [7:0]       dr_word,
  input  logic             dr_grant,
  input  logic             dr_rvalid,
  input  logic [127:0]     dr_rdata,

  output logic             drain_done,
  output logic [1:0]       drain_slot,

  output logic             drn_valid,
  input  logic             drn_ready,
  output logic [127:0]     drn_data,
  output logic             drn_last,
  output logic             drn_parity,
  output logic [15:0]      drn_ttag,

  input  logic             pipe_idle,
  output logic             parity_idle
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic        parity;
    logic [15:0] ttag;
  } tag_t;

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic        active;
  logic [15:0] ttag;
  logic [1:0]  head_slot;
  logic        final_word;
  logic [2:0]  in_flight;
  logic [2:0]  fifo_count;
  logic [2:0]  reserved;

  always_comb begin
    head_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (slot_drain[s]) begin
        head_slot = 2'(s);
      end
    end
  end

  // During drain_done the slot table already shows the next slot in the
  // drain order, so the next drain is taken over in the same cycle and the
  // reads run on without a gap.
  logic last_grant;
  logic start;

  assign final_word = dr_parity && dr_word == 8'd255;
  assign last_grant = dr_grant && final_word;
  assign start = (!active || last_grant) && slot_drain != 4'h0;
  assign reserved = fifo_count + in_flight;
  assign dr_req = active && reserved < 3'(DEPTH);
  assign drain_done = last_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (last_grant) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dr_slot <= head_slot;
      dr_parity <= 1'b0;
      dr_word <= 8'd0;
      ttag <= slot_ttag[head_slot];
    end else if (dr_grant) begin
      dr_word <= dr_word + 8'd1;
      if (dr_word == 8'd255) begin
        dr_parity <= 1'b1;
      end
    end
  end

  assign drain_slot = dr_slot;

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  // Read data returns two cycles after the grant, with its tags carried here
  logic [1:0] tag_valid;
  tag_t [1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], dr_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0].last <= dr_word == 8'd255;
    tag_pipe[0].parity <= dr_parity;
    tag_pipe[0].ttag <= ttag;
    tag_pipe[1] <= tag_pipe[0];
  end

  assign in_flight = {2'b00, tag_valid[0]} + {2'b00, tag_valid[1]};

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  logic         push;
  logic         pop;
  logic [1:0]   write_pointer;
  logic [127:0] fifo_data [DEPTH];
  tag_t         fifo_tag [DEPTH];

  assign push = tag_valid[1] && dr_rvalid;
  assign pop = fifo_count != 3'd0 && drn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[write_pointer] <= dr_rdata;
      fifo_tag[write_pointer] <= tag_pipe[1];
    end
  end

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The read pointer is held one-hot, with its own copy for every 32 data
  // bits and one for the tag, so no select bit drives more than 32
  // multiplexers on the way to the drain port. The keep attribute stops
  // synthesis from merging the copies.
  logic [127:0] read_data;
  tag_t         read_tag;

  for (genvar g = 0; g < 4; g++) begin : g_data
    logic [DEPTH-1:0] read_select;
    logic [31:0]      data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        read_select <= DEPTH'(1);
      end else if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end

    always_comb begin
      data = '0;
      for (int e = 0; e < DEPTH; e++) begin
        data |= {32{read_select[e]}} & fifo_data[e][32 * g +: 32];
      end
    end

    assign read_data[32 * g +: 32] = data;
  end

  logic [DEPTH-1:0] tag_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_select <= DEPTH'(1);
    end else if (pop) begin
      tag_select <= {tag_select[DEPTH-2:0], tag_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_tag |= {$bits(tag_t){tag_select[e]}} & fifo_tag[e];
    end
  end

  // ==========================================================================
  // Drain port registers
  // ==========================================================================

  // These are the slice's output registers on the drain port. drn_ready
  // arrives through one register in rpe_slice, so a word loaded here while
  // it reads 1 is still within the two words the receiver takes after
  // drn_ready falls at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drn_valid <= 1'b0;
      drn_data <= 128'd0;
      drn_last <= 1'b0;
      drn_parity <= 1'b0;
      drn_ttag <= 16'h0000;
    end else begin
      drn_valid <= pop;
      if (pop) begin
        drn_data <= read_data;
        drn_last <= read_tag.last;
        drn_parity <= read_tag.parity;
        drn_ttag <= read_tag.ttag;
      end
    end
  end

  assign parity_idle = pipe_idle && slot_drain == 4'h0 && !active && tag_valid == 2'b00 && fifo_count == 3'd0 && !drn_valid;

endmodule
