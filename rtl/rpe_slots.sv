// ============================================================================
// rpe_slots.sv
// Slice registers, stripe slots and drain order
// ============================================================================

module rpe_slots (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             cfg_valid,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_data,

  input  logic [15:0]      lkp_ttag,
  output logic             lkp_hit,
  output logic [1:0]       lkp_slot,
  output logic [3:0]       lkp_k,
  output logic             lkp_cancel,
  output logic [3:0]       slot_cancel,

  output logic [9:0][7:0]  coef_p,
  output logic [9:0][7:0]  coef_q,

  input  logic             wb_valid,
  input  logic [1:0]       wb_slot,
  input  logic [4:0]       wb_bytes,

  output logic [3:0]       slot_drain,
  output logic [3:0][15:0] slot_ttag,
  input  logic             drain_done,
  input  logic [1:0]       drain_slot,
  output logic [3:0]       map_clear
);

  typedef enum logic [1:0] {
    FREE  = 2'd0,
    OPEN  = 2'd1,
    DRAIN = 2'd2
  } state_t;

  // ==========================================================================
  // Configuration port register
  // ==========================================================================

  // This is the slice's input register on the configuration port, so
  // rpe_slice adds none.
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic        cfg_open_q;
  logic [19:0] cfg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_open_q <= cfg_data[31];
    cfg_data_q <= cfg_data[19:0];
  end

  // Write decode
  logic       slot_write;
  logic [1:0] write_slot;
  logic       write_open;
  logic [3:0] write_k;
  logic       write_k_legal;

  assign slot_write = cfg_valid_q && cfg_addr_q[7:2] == 6'b000100;
  assign write_slot = cfg_addr_q[1:0];
  assign write_open = cfg_open_q;
  assign write_k = cfg_data_q[19:16];
  assign write_k_legal = write_k != 4'd0 && write_k <= 4'd10;

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  localparam logic [9:0][7:0] Q_RESET = {
    8'h3A, 8'h1D, 8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01
  };

  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      if (!rst_n) begin
        coef_p[i] <= 8'h01;
        coef_q[i] <= Q_RESET[i];
      end else if (cfg_valid_q && cfg_addr_q == 8'(i)) begin
        coef_p[i] <= cfg_data_q[7:0];
        coef_q[i] <= cfg_data_q[15:8];
      end
    end
  end

  // ==========================================================================
  // Slot table
  // ==========================================================================

  state_t [3:0]       state;
  logic   [3:0][3:0]  k;
  logic   [3:0][15:0] count;
  logic               clear_q;
  logic               clear_start;

  // Write-back count, registered to keep the adder and compare off the
  // parity pipeline's last stage
  logic       wb_valid_q;
  logic [1:0] wb_slot_q;
  logic [4:0] wb_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_valid;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    wb_slot_q <= wb_slot;
    wb_bytes_q <= wb_bytes;
  end

  assign clear_start = clear && !clear_q;

  // Per-slot events
  logic [3:0]  do_open;
  logic [3:0]  do_abort;
  logic [3:0]  do_free;
  logic [3:0]  do_count;
  logic [3:0]  do_complete;
  logic [3:0]  do_drain;
  logic [3:0][16:0] count_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      do_open[s] = slot_write && write_slot == 2'(s) && write_k_legal && write_open && state[s] == FREE;
      do_abort[s] = slot_write && write_slot == 2'(s) && !write_open && state[s] == OPEN;
      do_free[s] = drain_done && drain_slot == 2'(s) && state[s] == DRAIN;
      do_count[s] = wb_valid_q && wb_slot_q == 2'(s) && state[s] == OPEN;
      count_next[s] = {1'b0, count[s]} + {12'd0, wb_bytes_q};
      do_complete[s] = do_count[s] && count_next[s] >= {1'b0, k[s], 12'h000};
    end
  end

  // An abort in the cycle of completion wins, so the slot is neither queued
  // for drain nor left in DRAIN.
  assign do_drain = do_complete & ~do_abort & {4{!clear}};

  // Every unit that holds an update ORs its slot's pulse into the update's
  // cancelled bit, so the cancel holds for any number of aborts and opens
  // while the update is in flight.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_cancel[s] = clear ? clear_start : (do_free[s] || do_abort[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        state[s] <= FREE;
      end else if (clear || do_free[s] || do_abort[s]) begin
        state[s] <= FREE;
      end else if (do_open[s]) begin
        state[s] <= OPEN;
      end else if (do_drain[s]) begin
        state[s] <= DRAIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_ttag[s] <= 16'h0000;
        k[s] <= 4'd0;
      end else if (do_open[s] && !clear) begin
        slot_ttag[s] <= cfg_data_q[15:0];
        k[s] <= write_k;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (do_open[s]) begin
        count[s] <= 16'h0000;
      end else if (do_count[s]) begin
        count[s] <= count_next[s][15:0];
      end
    end
  end

  // First-write maps are cleared in the cycle after the cancel pulse, so an
  // update that sets a bit in that cycle is already cancelled and its bit
  // goes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_clear <= 4'hF;
    end else begin
      for (int s = 0; s < 4; s++) begin
        map_clear[s] <= clear || do_free[s] || do_abort[s];
      end
    end
  end

  // ==========================================================================
  // Drain order
  // ==========================================================================

  logic [3:0][1:0] order;
  logic [2:0]      order_count;
  logic            push;
  logic [1:0]      push_slot;
  logic            pop;
  logic [2:0]      push_at;

  always_comb begin
    push = 1'b0;
    push_slot = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (do_drain[s]) begin
        push = 1'b1;
        push_slot = 2'(s);
      end
    end
  end

  assign pop = drain_done && order_count != 3'd0;
  assign push_at = order_count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      order_count <= 3'd0;
    end else begin
      order_count <= order_count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && push_at == 3'(i)) begin
        order[i] <= push_slot;
      end else if (pop && i < 3) begin
        order[i] <= order[i + 1];
      end
    end
  end

  // The head moves on during drain_done, so the drain sequencer can take the
  // next slot without an idle cycle.
  always_comb begin
    slot_drain = 4'h0;
    if (drain_done) begin
      if (order_count > 3'd1) begin
        slot_drain[order[1]] = 1'b1;
      end
    end else if (order_count != 3'd0) begin
      slot_drain[order[0]] = 1'b1;
    end
  end

  // ==========================================================================
  // TTAG lookup
  // ==========================================================================

  always_comb begin
    lkp_hit = 1'b0;
    lkp_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (state[s] == OPEN && slot_ttag[s] == lkp_ttag) begin
        lkp_hit = 1'b1;
        lkp_slot = 2'(s);
      end
    end
  end

  // A header looked up in a cancel cycle starts cancelled
  assign lkp_k = k[lkp_slot];
  assign lkp_cancel = slot_cancel[lkp_slot];

endmodule
