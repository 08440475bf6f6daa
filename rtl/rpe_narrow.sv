// ============================================================================
// rpe_narrow.sv
// Four-entry beat buffer, 128-bit sub-beat sender and MBIST start gate
// ============================================================================

module rpe_narrow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   group_rst_n,
  input  logic         scan_en,

  input  logic         bus_valid,
  input  logic [511:0] bus_data,
  input  logic [5:0]   bus_index,
  input  logic         bus_last,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [15:0]  in_keep,
  output logic         in_last,

  output logic         credit,

  input  logic         mbist_request,
  input  logic         slice_idle,
  output logic         mbist_start
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [3:0][511:0] entry_data;
  logic [3:0][5:0]   entry_index;
  logic [3:0]        entry_last;
  logic [3:0]        entry_clk;
  logic [3:0]        entry_load;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       write;
  logic       free;

  assign write = bus_valid && (count != 3'd4);

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [511:0] data;
    logic [5:0]   index;
    logic         last;

    assign entry_load[e] = write && (write_pointer == 2'(e));

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= bus_data;
      index <= bus_index;
      last <= bus_last;
    end

    assign entry_data[e] = data;
    assign entry_index[e] = index;
    assign entry_last[e] = last;
  end

  // ==========================================================================
  // Sub-beat selection
  // ==========================================================================

  logic       ready_q;
  logic       hold;
  logic       pdu_open;
  logic [1:0] sub;
  logic [1:0] last_sub;
  logic [3:0] last_bytes;
  logic       final_sub;
  logic       send;
  logic [15:0] keep_tail;

  assign last_sub = entry_index[read_pointer][5:4];
  assign last_bytes = entry_index[read_pointer][3:0];
  assign final_sub = (sub == last_sub);
  assign send = ready_q && (count != 3'd0) && !(hold && !pdu_open);
  assign free = send && final_sub;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      keep_tail[b] = (4'(b) <= last_bytes);
    end
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  logic [1:0] read_pointer_next;
  logic [1:0] sub_next;

  assign read_pointer_next = free ? read_pointer + 2'd1 : read_pointer;
  assign sub_next = !send ? sub : (final_sub ? 2'd0 : sub + 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      sub <= 2'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer_next;
      count <= count + {2'd0, write} - {2'd0, free};
      sub <= sub_next;
    end
  end

  // ==========================================================================
  // Slice port registers
  // ==========================================================================

  // The entry and sub-beat select is decoded a cycle early into a one-hot
  // register, with its own copy for every 32 data bits, so no select drives
  // more than 32 gates along the narrow's strip. The keep attribute stops
  // synthesis from merging the copies. Each group takes its own copy of the
  // reset, because one reset register for all 64 select bits missed setup.
  logic [15:0]  select_next;
  logic [127:0] sub_data;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int j = 0; j < 4; j++) begin
        select_next[4 * e + j] = (read_pointer_next == 2'(e)) && (sub_next == 2'(j));
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [15:0] select;
    logic [31:0] data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!group_rst_n[g]) begin
        select <= 16'h0001;
      end else begin
        select <= select_next;
      end
    end

    always_comb begin
      data = '0;
      for (int e = 0; e < 4; e++) begin
        for (int j = 0; j < 4; j++) begin
          data = data | ({32{select[4 * e + j]}} & entry_data[e][128 * j + 32 * g +: 32]);
        end
      end
    end

    assign sub_data[32 * g +: 32] = data;
  end

  // Data is loaded in every cycle; only in_valid qualifies it.
  always_ff @(posedge clk) begin
    in_data <= sub_data;
    in_keep <= final_sub ? keep_tail : 16'hFFFF;
    in_last <= final_sub && entry_last[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      ready_q <= in_ready;
      in_valid <= send;
      credit <= free;
    end
  end

  // ==========================================================================
  // MBIST start
  // ==========================================================================

  // The slice's MBIST resets its receive unit, which drops a PDU that it has
  // partly taken. MBIST_CTRL is written on tck, so the request is synchronized
  // here and first holds the sender at the next PDU boundary. mbist_start
  // rises once no PDU is open, the last sub-beat has had four cycles to make
  // the slice's idle 0, and idle is 1, so the slice has given the verdict of
  // every PDU that it took. It falls with the request, and the sender stays
  // held for seven more cycles, until the slice has seen the request and
  // lowered in_ready. Sub-beats that the hold keeps back stay in the entries.
  logic       request;
  logic [2:0] quiet_count;
  logic [2:0] release_count;

  rpe_sync u_mbist_sync (
    .clk (clk),
    .d   (mbist_request),
    .q   (request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      pdu_open <= 1'b0;
      quiet_count <= 3'd0;
      release_count <= 3'd0;
      mbist_start <= 1'b0;
    end else begin
      hold <= request || mbist_start || (release_count != 3'd0);
      if (send) begin
        pdu_open <= !(final_sub && entry_last[read_pointer]);
      end
      if (!hold || pdu_open) begin
        quiet_count <= 3'd0;
      end else if (quiet_count != 3'd4) begin
        quiet_count <= quiet_count + 3'd1;
      end
      if (mbist_start) begin
        release_count <= 3'd7;
      end else if (release_count != 3'd0) begin
        release_count <= release_count - 3'd1;
      end
      mbist_start <= request && (mbist_start || ((quiet_count == 3'd4) && slice_idle));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // synthesis translate_off

  // rst_n may already be high at power-up, before any reset has acted, so
  // the assertions wait for a cycle with rst_n low. The flag is two-state
  // and starts at zero.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A beat beyond the four credits is a sender error
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(bus_valid && (count == 3'd4)));

  // synthesis translate_on

endmodule
