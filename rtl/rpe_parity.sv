// ============================================================================
// rpe_parity.sv
// Parity banks with read-modify-write and drain reads
// ============================================================================

module rpe_parity #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [1:0]        upd_slot,
  input  logic              upd_cancelled,
  input  logic [7:0]        upd_word,
  input  logic [4:0]        upd_bytes,
  input  logic [127:0]      upd_p,
  input  logic [127:0]      upd_q,

  input  logic [3:0]        slot_cancel,
  input  logic [3:0]        map_clear,
  output logic              wb_valid,
  output logic [1:0]        wb_slot,
  output logic [4:0]        wb_bytes,

  input  logic              dr_req,
  input  logic [1:0]        dr_slot,
  input  logic              dr_parity,
  input  logic [7:0]        dr_word,
  output logic              dr_grant,
  output logic              dr_rvalid,
  output logic [127:0]      dr_rdata,

  output logic [7:0]        bank_ce,
  output logic [7:0]        bank_we,
  output logic [7:0][7:0]   bank_addr,
  output logic [7:0][127:0] bank_wd,
  input  logic [7:0][127:0] bank_rd,

  output logic              pipe_idle
);

  // Stage registers: 1 read data, 2 XOR, 3 bank write
  logic              s1_valid;
  logic [1:0]        s1_slot;
  logic              s1_cancelled;
  logic [7:0]        s1_word;
  logic [4:0]        s1_bytes;
  logic [127:0]      s1_prod_p;
  logic [127:0]      s1_prod_q;
  logic [15:0]       s1_map_group;

  logic              s2_valid;
  logic [1:0]        s2_slot;
  logic              s2_cancelled;
  logic [7:0]        s2_word;
  logic [4:0]        s2_bytes;
  logic [127:0]      s2_prod_p;
  logic [127:0]      s2_prod_q;
  logic [127:0]      s2_old_p;
  logic [127:0]      s2_old_q;
  logic [15:0]       s2_forward;

  logic              s3_valid;
  logic [1:0]        s3_slot;
  logic              s3_cancelled;
  logic [7:0]        s3_word;
  logic [4:0]        s3_bytes;
  logic [127:0]      s3_result_p;
  logic [127:0]      s3_result_q;

  logic [3:0][255:0] map_bits;

  // Live updates: no cancel pulse of the slot since the header's lookup
  logic upd_live;
  logic s1_live;
  logic s2_live;
  logic s3_live;

  assign upd_live = upd_valid && !upd_cancelled;
  assign s1_live = s1_valid && !s1_cancelled;
  assign s2_live = s2_valid && !s2_cancelled;
  assign s3_live = s3_valid && !s3_cancelled;

  // ==========================================================================
  // Bank arbiter
  // ==========================================================================

  // An update reads banks b and 4 + b and writes the same pair three cycles
  // later. Write-backs go first, then drain reads, then updates. An update
  // whose read meets the write of its own word (distance 3) waits here a
  // cycle and then reads the written word, so no distance-3 bypass exists.
  logic [1:0] upd_bank;
  logic [1:0] write_bank;
  logic [2:0] drain_bank;
  logic       upd_read;
  logic       upd_blocked;
  logic       upd_issue;
  logic       drain_refused;

  assign upd_bank = upd_word[1:0];
  assign write_bank = s3_word[1:0];
  assign drain_bank = {dr_parity, dr_word[1:0]};
  assign drain_refused = s3_live && write_bank == drain_bank[1:0];

  // Drain bank at an update's write-back
  // While dr_req stays 1 the drain takes the next bank in every cycle that no
  // write-back holds, and stages 3, 2 and 1 hold the write-backs of the next
  // three cycles, so its bank at an update's write-back is known at issue.
  // The offsets are worked out for a drain read granted now and for one
  // refused, so that the late stage 3 compare only selects.
  logic [1:0] upd_offset;
  logic [1:0] s2_offset;
  logic [1:0] s1_offset;
  logic       s2_meets_granted;
  logic       s1_meets_granted;
  logic       s2_meets_refused;
  logic       s1_meets_refused;
  logic       write_meets_granted;
  logic       write_meets_refused;
  logic       write_meets_drain;

  assign upd_offset = upd_bank - drain_bank[1:0];
  assign s2_offset = s2_word[1:0] - drain_bank[1:0];
  assign s1_offset = s1_word[1:0] - drain_bank[1:0];

  assign s2_meets_granted = s2_valid && s2_offset == 2'd1;
  assign s1_meets_granted = s1_valid && s1_offset == (s2_meets_granted ? 2'd1 : 2'd2);
  assign write_meets_granted = upd_offset == 2'd3 - {1'b0, s2_meets_granted} - {1'b0, s1_meets_granted};

  assign s2_meets_refused = s2_valid && s2_offset == 2'd0;
  assign s1_meets_refused = s1_valid && s1_offset == (s2_meets_refused ? 2'd0 : 2'd1);
  assign write_meets_refused = upd_offset == 2'd2 - {1'b0, s2_meets_refused} - {1'b0, s1_meets_refused};

  assign write_meets_drain = drain_refused ? write_meets_refused : write_meets_granted;

  // An update waits while its read would take the drain's bank or its
  // write-back would meet the drain, so a drain read is refused only by
  // write-backs already in flight when dr_req rises, and a running drain
  // gets every cycle. The drain waits only for write-backs, which never wait,
  // so it always moves on and no update waits on it for long.
  //
  // At 8 lanes the multiplier gives one word in two cycles and absorbs a wait
  // of one cycle, but not of two. Its stream falls one bank a word behind
  // the drain, so it meets the drain at every offset in turn, and an update
  // whose read would take the drain's bank would wait a second cycle for its
  // write-back to miss the drain. At 8 lanes an update that has waited a
  // cycle therefore no longer waits for its write-back: that write-back
  // refuses the drain one cycle instead. At 16 lanes every wait costs the
  // stream a cycle, and the drain keeps every cycle.
  logic upd_waited;

  if (LANES == 8) begin : g_wait_once
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upd_waited <= 1'b0;
      end else begin
        upd_waited <= upd_valid && upd_blocked;
      end
    end
  end else begin : g_wait_any
    assign upd_waited = 1'b0;
  end

  assign upd_blocked = (s3_live && write_bank == upd_bank)
                    || (dr_req && write_meets_drain && !upd_waited)
                    || (dr_req && upd_read && upd_offset == 2'd0);
  // The cancel check stays off the bank select path: a cancelled update still
  // takes its read cycle, and stage 1 never sees it as valid.
  assign upd_issue = upd_valid && !upd_blocked;
  assign upd_ready = !upd_valid || !upd_blocked;
  assign dr_grant = dr_req && !drain_refused;

  // First writes without a read
  // A first write takes zero for the bank's word and needs no read, which
  // leaves the bank to the drain. Its map bit is looked up a cycle ahead, for
  // the word held in the update register and for the next word of the
  // stream, with that cycle's write-back added, to keep the lookup off the
  // arbiter's path.
  logic [15:0] map_group;
  logic [15:0] map_group_ahead;
  logic        here_first;
  logic        ahead_first;
  logic        upd_held;
  logic        first_known;
  logic [1:0]  first_slot;
  logic [7:0]  first_word;

  assign map_group = map_bits[upd_slot][upd_word[7:4] * 16 +: 16];
  assign map_group_ahead = {map_bits[upd_slot][4'(upd_word[7:4] + 4'd1) * 16], map_group[15:1]};
  assign here_first = !map_group[upd_word[3:0]] && !(s3_valid && s3_slot == upd_slot && s3_word == upd_word);
  assign ahead_first = !map_group_ahead[upd_word[3:0]] && !(s3_valid && s3_slot == upd_slot && s3_word == upd_word + 8'd1);
  assign upd_held = upd_valid && upd_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_known <= 1'b0;
    end else begin
      first_known <= upd_held ? here_first : ahead_first;
    end
  end

  always_ff @(posedge clk) begin
    first_slot <= upd_slot;
    first_word <= upd_held ? upd_word : upd_word + 8'd1;
  end

  assign upd_read = !(first_known && upd_slot == first_slot && upd_word == first_word);

  // Bank ports
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic write_here;
      logic update_here;
      logic drain_here;
      write_here = s3_live && write_bank == b[1:0];
      update_here = upd_issue && upd_read && upd_bank == b[1:0];
      drain_here = dr_grant && drain_bank == b[2:0];
      bank_ce[b] = write_here || update_here || drain_here;
      bank_we[b] = write_here;
      if (write_here) begin
        bank_addr[b] = {s3_slot, s3_word[7:2]};
      end else if (drain_here) begin
        bank_addr[b] = {dr_slot, dr_word[7:2]};
      end else begin
        bank_addr[b] = {upd_slot, upd_word[7:2]};
      end
      bank_wd[b] = b < 4 ? s3_result_p : s3_result_q;
    end
  end

  // ==========================================================================
  // Stage 0: read issue
  // ==========================================================================

  // The map lookup is split over stages 0 and 1. A bit can change between
  // the two halves only by a write of that word in the issue cycle, which the
  // arbiter never lets meet a read of it, or by a map clear, which comes in
  // the cycle after the slot's cancel pulse, when the update is cancelled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= upd_issue && upd_live;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot <= upd_slot;
    s1_cancelled <= upd_cancelled || slot_cancel[upd_slot];
    s1_word <= upd_word;
    s1_bytes <= upd_bytes;
    s1_prod_p <= upd_p;
    s1_prod_q <= upd_q;
    s1_map_group <= map_group;
  end

  // ==========================================================================
  // Stage 1: read data
  // ==========================================================================

  // The bank select, the map bit index and the distance-2 forward are held
  // per 32 bits of P and Q, the select one-hot, so none of them drives more
  // than 32 multiplexers. Each copy loads with s1_word. The keep attribute
  // stops synthesis from merging the copies.
  logic [255:0] s1_old;
  logic [255:0] s3_result;

  assign s3_result = {s3_result_q, s3_result_p};

  for (genvar g = 0; g < 8; g++) begin : g_old
    logic [3:0]  bank_select;
    logic [3:0]  map_word;
    logic        forward;
    logic        map_bit;
    logic [31:0] read;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int b = 0; b < 4; b++) begin
        bank_select[b] <= upd_bank == 2'(b);
      end
      map_word <= upd_word[3:0];

      // Distance 2: in stage 1 the earlier update is in the write register
      forward <= s2_live && s2_slot == upd_slot && s2_word == upd_word;
    end

    always_comb begin
      read = '0;
      for (int b = 0; b < 4; b++) begin
        read |= {32{bank_select[b]}} & bank_rd[4 * (g / 4) + b][32 * (g % 4) +: 32];
      end
    end

    assign map_bit = s1_valid && s1_map_group[map_word];
    assign s1_old[32 * g +: 32] = forward ? s3_result[32 * g +: 32] : (map_bit ? read : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_live;
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_cancelled <= s1_cancelled || slot_cancel[s1_slot];
    s2_word <= s1_word;
    s2_bytes <= s1_bytes;
    s2_prod_p <= s1_prod_p;
    s2_prod_q <= s1_prod_q;
    s2_old_p <= s1_old[127:0];
    s2_old_q <= s1_old[255:128];
  end

  // Distance 1: the select is decided here and held per byte lane, so the
  // loop in stage 2 is only the result register, a 2:1 multiplexer and XOR.
  // Each lane has its own kept block, since synthesis merges equal bits of
  // one register even under the keep attribute.
  for (genvar lane = 0; lane < 16; lane++) begin : g_forward
    (* keep *)
    always_ff @(posedge clk) begin
      s2_forward[lane] <= s1_valid && s2_live && s2_slot == s1_slot && s2_word == s1_word;
    end
  end

  // ==========================================================================
  // Stage 2: XOR into the result register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_live;
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_cancelled <= s2_cancelled || slot_cancel[s2_slot];
    s3_word <= s2_word;
    s3_bytes <= s2_bytes;
    for (int lane = 0; lane < 16; lane++) begin
      s3_result_p[lane*8 +: 8] <= (s2_forward[lane] ? s3_result_p[lane*8 +: 8] : s2_old_p[lane*8 +: 8]) ^ s2_prod_p[lane*8 +: 8];
      s3_result_q[lane*8 +: 8] <= (s2_forward[lane] ? s3_result_q[lane*8 +: 8] : s2_old_q[lane*8 +: 8]) ^ s2_prod_q[lane*8 +: 8];
    end
  end

  // ==========================================================================
  // Stage 3: bank write, byte count and first-write map
  // ==========================================================================

  assign wb_valid = s3_live;
  assign wb_slot = s3_slot;
  assign wb_bytes = s3_bytes;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n || map_clear[s]) begin
        map_bits[s] <= '0;
      end else if (s3_live && s3_slot == 2'(s)) begin
        map_bits[s][s3_word] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drain read path
  // ==========================================================================

  logic         d1_valid;
  logic [15:0]  d1_map_group;
  logic [127:0] d1_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      dr_rvalid <= 1'b0;
    end else begin
      d1_valid <= dr_grant;
      dr_rvalid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_map_group <= map_bits[dr_slot][dr_word[7:4] * 16 +: 16];
  end

  // The drain bank, one-hot, and the map bit index are held for every 32
  // bits of the read data, so no select drives more than 32 multiplexers.
  for (genvar g = 0; g < 4; g++) begin : g_drain
    logic [7:0]  bank_select;
    logic [3:0]  map_word;
    logic        map_bit;
    logic [31:0] read;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int b = 0; b < 8; b++) begin
        bank_select[b] <= drain_bank == 3'(b);
      end
      map_word <= dr_word[3:0];
    end

    always_comb begin
      read = '0;
      for (int b = 0; b < 8; b++) begin
        read |= {32{bank_select[b]}} & bank_rd[b][32 * g +: 32];
      end
    end

    assign map_bit = d1_valid && d1_map_group[map_word];
    assign d1_read[32 * g +: 32] = map_bit ? read : 32'd0;
  end

  always_ff @(posedge clk) begin
    dr_rdata <= d1_read;
  end

  assign pipe_idle = !upd_valid && !s1_valid && !s2_valid && !s3_valid;

endmodule
