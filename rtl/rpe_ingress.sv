// ============================================================================
// rpe_ingress.sv
// Ingress register, column bus, credit return and drop counters
// ============================================================================

module rpe_ingress (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           column_rst_n,
  input  logic                 clamp,

  input  logic                 ing_tvalid,
  input  logic [511:0]         ing_tdata,
  input  logic [63:0]          ing_tkeep,
  input  logic                 ing_tlast,
  input  logic [2:0]           ing_tdest,
  output logic [6:0]           ing_credit,

  output logic [5:0]           bus_valid,
  output logic [2:0][511:0]    bus_data,
  output logic [2:0][5:0]      bus_index,
  output logic [2:0]           bus_last,

  output logic                 config_valid,
  output logic [511:0]         config_data,
  output logic [7:0]           config_present,
  input  logic                 config_credit,

  input  logic [5:0]           narrow_credit,
  output logic                 beats_clear,

  output logic [15:0]          dest_drops,
  output logic [15:0]          clamp_drops
);

  // ==========================================================================
  // West edge input register
  // ==========================================================================

  logic         beat_valid;
  logic [511:0] beat_data;
  logic [63:0]  beat_keep;
  logic         beat_last;
  logic [2:0]   beat_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ing_tdata;
    beat_keep <= ing_tkeep;
    beat_last <= ing_tlast;
    beat_dest <= ing_tdest;
  end

  // ==========================================================================
  // Destination decode
  // ==========================================================================

  logic [5:0] slice_select;
  logic       slice_beat;
  logic       hold;
  logic       accept;
  logic       clamp_drop;
  logic       dest_drop;
  logic [5:0] beat_index;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slice_select[s] = beat_valid && (beat_dest == 3'(s));
    end
  end

  // Every beat for a slice is taken or dropped whole here, by the clamp state
  // of its cycle in this register, and the column bus carries only the beats
  // taken. The drop holds past the clamp release until the release's
  // configuration credit has gone out, so that a beat that the sender sent
  // on a credit of before the clamp never reaches a narrow after it.
  assign slice_beat = beat_valid && (beat_dest[2:1] != 2'b11);
  assign accept = slice_beat && !clamp && !hold;
  assign clamp_drop = slice_beat && (clamp || hold);
  assign dest_drop = beat_valid && (beat_dest == 3'd6);
  assign config_valid = beat_valid && (beat_dest == 3'd7);
  assign config_data = beat_data;

  // A command is present only when all eight of its bytes are kept.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      config_present[c] = &beat_keep[8 * c +: 8];
    end
  end

  // Index of the last kept byte. tkeep is contiguous from byte 0, so bit k of
  // the index is set where an odd multiple of 2^k is kept and the next
  // multiple is not.
  always_comb begin
    beat_index = '0;
    for (int k = 0; k < 6; k++) begin
      for (int j = 1; (j << k) < 64; j += 2) begin
        if (((j + 1) << k) < 64) begin
          beat_index[k] = beat_index[k] | (beat_keep[j << k] & ~beat_keep[(j + 1) << k]);
        end else begin
          beat_index[k] = beat_index[k] | beat_keep[j << k];
        end
      end
    end
  end

  // ==========================================================================
  // Column bus
  // ==========================================================================

  // Each column's valid register takes the reset copy of its column
  logic [2:0][5:0] column_valid;
  logic [2:0][5:0] column_next;

  assign column_next = {column_valid[1], column_valid[0], slice_select & {6{accept}}};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!column_rst_n[c]) begin
        column_valid[c] <= '0;
      end else begin
        column_valid[c] <= column_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data[0] <= beat_data;
    bus_index[0] <= beat_index;
    bus_last[0] <= beat_last;
    for (int c = 1; c < 3; c++) begin
      bus_data[c] <= bus_data[c - 1];
      bus_index[c] <= bus_index[c - 1];
      bus_last[c] <= bus_last[c - 1];
    end
  end

  assign bus_valid[0] = column_valid[0][0];
  assign bus_valid[3] = column_valid[0][3];
  assign bus_valid[1] = column_valid[1][1];
  assign bus_valid[4] = column_valid[1][4];
  assign bus_valid[2] = column_valid[2][2];
  assign bus_valid[5] = column_valid[2][5];

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The east column's credits take one relay register in column 1 on their
  // way west, so no path spans more than one column.
  logic [5:0] credit_relay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_relay <= '0;
    end else begin
      credit_relay <= {narrow_credit[5], 2'b00, narrow_credit[2], 2'b00};
    end
  end

  logic [5:0] credit_arrive;

  assign credit_arrive = credit_relay | (narrow_credit & 6'b011011);

  // Four credits per slice after the configuration credit of the beat that
  // released the clamp, and two configuration credits after reset. The
  // release count starts in the cycle that the configuration credit leaves,
  // its first value holds the drop for one more cycle, and the pulses
  // follow one cycle after that credit.
  logic [2:0] release_count;
  logic       release_pulse;
  logic [1:0] initial_count;

  assign release_pulse = (release_count != 3'd0) && (release_count <= 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      release_count <= 3'd0;
      initial_count <= 2'd2;
      ing_credit <= '0;
    end else begin
      hold <= clamp || (hold && (release_count != 3'd4));

      if (config_credit && hold && !clamp) begin
        release_count <= 3'd5;
      end else if (release_count != 3'd0) begin
        release_count <= release_count - 3'd1;
      end

      if (initial_count != 2'd0) begin
        initial_count <= initial_count - 2'd1;
      end

      ing_credit[5:0] <= credit_arrive | {6{release_pulse}};
      ing_credit[6] <= config_credit || (initial_count != 2'd0);
    end
  end

  // ==========================================================================
  // Beats in flight
  // ==========================================================================

  // Beats taken for the slices and not yet returned as credits. A slice's
  // idle flag reaches rpe_cfg three cycles after the credit of its last
  // entry reaches this unit, so the count must have been zero for three
  // cycles before the path counts as clear.
  logic [5:0] credit_seen;
  logic [4:0] in_flight;
  logic [1:0] settled;
  logic [2:0] returned;

  always_comb begin
    returned = 3'd0;
    for (int s = 0; s < 6; s++) begin
      returned = returned + {2'd0, credit_seen[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      in_flight <= '0;
      settled <= 2'd0;
    end else begin
      credit_seen <= credit_arrive;
      in_flight <= in_flight + {4'd0, accept} - {2'd0, returned};
      if (in_flight != 5'd0) begin
        settled <= 2'd0;
      end else if (settled != 2'd3) begin
        settled <= settled + 2'd1;
      end
    end
  end

  assign beats_clear = !slice_beat && (in_flight == 5'd0) && (settled == 2'd3);

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_drops <= '0;
      clamp_drops <= '0;
    end else begin
      if (dest_drop && (dest_drops != 16'hFFFF)) begin
        dest_drops <= dest_drops + 16'd1;
      end
      if (clamp_drop && (clamp_drops != 16'hFFFF)) begin
        clamp_drops <= clamp_drops + 16'd1;
      end
    end
  end

endmodule
