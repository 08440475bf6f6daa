// ============================================================================
// rpe_rx.sv
// Input port, header parse, digest split and verdicts
// ============================================================================

module rpe_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic         vrd_pass,
  output logic [15:0]  vrd_ttag,
  output logic [15:0]  vrd_datao,

  output logic [15:0]  lkp_ttag,
  input  logic         lkp_hit,
  input  logic [1:0]   lkp_slot,
  input  logic [3:0]   lkp_k,
  input  logic         lkp_cancel,
  input  logic [3:0]   slot_cancel,

  output logic         word_valid,
  output logic         word_first,
  output logic         word_last,
  output logic [127:0] word_data,
  output logic [3:0]   word_pad,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic         fill_first,
  output logic         fill_last,
  output logic [127:0] fill_data,

  output logic         check_valid,
  output logic [31:0]  check_digest,
  input  logic         result_valid,
  input  logic         result_match,

  output logic         pdu_valid,
  output logic         pdu_pass,
  output logic [1:0]   pdu_slot,
  output logic         pdu_cancelled,
  output logic [3:0]   pdu_strip,
  output logic [7:0]   pdu_word,
  output logic [7:0]   pdu_last,
  output logic [4:0]   pdu_bytes,

  output logic         idle
);

  localparam int BUFFER_DEPTH = 8;
  localparam int VERDICT_DEPTH = 8;

  // Every sub-beat is parsed in the cycle after the pins, and only the data
  // words wait in the input buffer for a staging SRAM, so the verdict never
  // waits for staging. Verdict latency from the last sub-beat at the slice
  // pins in cycle T, with vrd_ready high:
  //   T+1  input register and header parse
  //   T+2  word and end registers, CRC input
  //   T+3  CRC accumulator, header fields sampled into the end token
  //   T+4  fold of 8 and 4 bytes, header check sampled
  //   T+5  fold of 2 and 1 bytes, digest compare and verdict
  //   T+6  vrd_* output registers at the pins
  // The verdict is therefore at the pins 6 cycles after the last sub-beat.

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         input_valid;
  logic [127:0] input_data;
  logic [15:0]  input_keep;
  logic         input_last;
  logic         ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      input_valid <= in_valid;
      ready_pin <= vrd_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_keep <= in_keep;
    input_last <= in_last;
  end

  // ==========================================================================
  // Packet position
  // ==========================================================================

  logic [8:0]  beat;
  logic [8:0]  words_left;
  logic        first_pending;
  logic        tail_pending;
  logic        sent_words;
  logic [3:0]  data_beat;
  logic        past_header;
  logic        is_data;
  logic        is_last_word;
  logic        header_load;
  logic        length_load;
  logic [3:0]  verdicts_owed;
  logic [3:0]  verdicts_owed_next;

  logic [31:0] length_field;
  logic        datal_range;
  logic [8:0]  datal_words;
  logic        geometry_ok;
  logic        pdo_ok;

  assign past_header = (beat[8:4] != 5'd0) || (beat[3:0] >= data_beat);
  assign is_data = (words_left != 9'd0) && past_header;
  assign is_last_word = (words_left == 9'd1);
  assign header_load = input_valid && (beat == 9'd0);
  assign length_load = input_valid && (beat == 9'd1);

  assign length_field = input_data[31:0];
  assign datal_range = (length_field[31:13] == 19'd0) && (length_field[12] ? (length_field[11:0] == 12'd0) : (length_field[11:0] != 12'd0));
  assign datal_words = length_field[12:4] + {8'd0, length_field[3:0] != 4'd0};
  assign geometry_ok = pdo_ok && datal_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      words_left <= '0;
      first_pending <= 1'b0;
      tail_pending <= 1'b0;
      sent_words <= 1'b0;
    end else if (input_valid) begin
      if (input_last) begin
        beat <= '0;
        words_left <= '0;
        first_pending <= 1'b0;
        tail_pending <= 1'b0;
        sent_words <= 1'b0;
      end else begin
        if (beat != 9'h1ff) begin
          beat <= beat + 9'd1;
        end
        if (length_load) begin
          words_left <= geometry_ok ? datal_words : 9'd0;
          first_pending <= geometry_ok;
        end else if (is_data) begin
          words_left <= words_left - 9'd1;
          first_pending <= 1'b0;
          sent_words <= 1'b1;
        end
        tail_pending <= is_data && is_last_word;
      end
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic        header_clk;
  logic [7:0]  pdu_type;
  logic        data_digest;
  logic [7:0]  hlen;
  logic [7:0]  pdo;
  logic [31:0] plen;
  logic [15:0] ttag;
  logic [31:0] datao;

  // Loaded once per PDU, so the bank runs on a gated clock
  rpe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    pdu_type <= input_data[7:0];
    data_digest <= input_data[9];
    hlen <= input_data[23:16];
    pdo <= input_data[31:24];
    plen <= input_data[63:32];
    ttag <= input_data[95:80];
    datao <= input_data[127:96];
  end

  assign pdo_ok = (pdo[3:0] == 4'd0) && (pdo >= 8'd32) && (pdo <= 8'd240);
  assign data_beat = pdo[7:4];
  assign lkp_ttag = ttag;

  // Length fields and lookup result
  logic [12:0] datal;
  logic        datal_ok;
  logic        slot_hit;
  logic [1:0]  slot;
  logic [3:0]  slot_k;
  logic        lookup_cancelled;

  always_ff @(posedge clk) begin
    if (length_load) begin
      datal <= length_field[12:0];
      datal_ok <= datal_range;
      slot_hit <= lkp_hit;
      slot <= lkp_slot;
      slot_k <= lkp_k;
    end
  end

  always_ff @(posedge clk) begin
    if (length_load) begin
      lookup_cancelled <= lkp_cancel;
    end else begin
      lookup_cancelled <= lookup_cancelled || slot_cancel[slot];
    end
  end

  // ==========================================================================
  // Header check
  // ==========================================================================

  logic [31:0] plen_less;
  logic [8:0]  plen_beat;
  logic [15:0] plen_keep;
  logic [13:0] plen_expected;
  logic [12:0] strip_end;
  logic        plen_short;
  logic        fields_ok;
  logic        header_ok;

  always_ff @(posedge clk) begin
    plen_less <= plen - 32'd1;
    plen_expected <= {6'd0, pdo} + {1'b0, datal} + 14'd4;
    strip_end <= {1'b0, datao[11:0]} + datal;
    fields_ok <= (pdu_type == 8'h06) && data_digest && (hlen == 8'd24) && pdo_ok && (datao[3:0] == 4'd0);
  end

  assign plen_beat = plen_less[12:4];
  assign plen_short = (plen_less[31:13] != 19'd0);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      plen_keep[lane] = (4'(lane) <= plen_less[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    header_ok <= fields_ok && datal_ok && (strip_end <= 13'd4096) && (plen == {18'd0, plen_expected}) && slot_hit && (datao[31:16] == 16'd0) && (datao[15:12] < slot_k);
  end

  // ==========================================================================
  // Data words and digest
  // ==========================================================================

  logic [3:0]   tail_lanes;
  logic [127:0] lane_mask;
  logic [31:0]  digest;

  assign tail_lanes = datal[3:0];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_mask[8*lane +: 8] = (is_last_word && (tail_lanes != 4'd0) && (4'(lane) >= tail_lanes)) ? 8'h00 : 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= input_valid && is_data;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && is_data) begin
      word_first <= first_pending;
      word_last <= is_last_word || input_last;
      word_data <= input_data & lane_mask;
      word_pad <= is_last_word ? (4'd0 - tail_lanes) : 4'd0;
    end
  end

  // Digest byte k follows the last data byte at lane tail_lanes + k, which
  // spills into the next sub-beat past lane 15. The lane is kept in four bits
  // so that it wraps to the low lanes there. In the select itself the sum
  // widens to 32 bits, and past lane 15 it would read outside input_data,
  // which synthesis may tie to any value.
  logic [3:0][3:0] digest_lane;

  // Each byte has its own lane register, loaded with datal, so the tail
  // length does not drive all four byte selects. The lanes form a packed
  // array, because synthesis maps an unpacked one as a memory and drops the
  // keep attribute.
  for (genvar k = 0; k < 4; k++) begin : g_digest
    (* keep *)
    always_ff @(posedge clk) begin
      if (length_load) begin
        digest_lane[k] <= length_field[3:0] + 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (input_valid && is_data && is_last_word && (tail_lanes != 4'd0) && ({1'b0, tail_lanes} + 5'(k) < 5'd16)) begin
        digest[8*k +: 8] <= input_data[8*digest_lane[k] +: 8];
      end
      if (input_valid && tail_pending && ((tail_lanes == 4'd0) || ({1'b0, tail_lanes} + 5'(k) >= 5'd16))) begin
        digest[8*k +: 8] <= input_data[8*digest_lane[k] +: 8];
      end
    end
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic [129:0] buffer_entry [BUFFER_DEPTH];
  logic [129:0] buffer_head;
  logic [2:0]   buffer_write;
  logic [3:0]   buffer_count;
  logic [3:0]   buffer_count_next;
  logic         buffer_pop;

  assign buffer_pop = fill_valid && fill_ready;
  assign buffer_count_next = buffer_count + {3'd0, word_valid} - {3'd0, buffer_pop};

  always_ff @(posedge clk) begin
    if (word_valid) begin
      buffer_entry[buffer_write] <= {word_first, word_last, word_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (word_valid) begin
        buffer_write <= buffer_write + 3'd1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  // The read pointer is held one-hot, with its own copy for every 26 bits of
  // the entry, so no select bit drives more than 26 multiplexers. The keep
  // attribute stops synthesis from merging the copies.
  for (genvar g = 0; g < 5; g++) begin : g_buffer
    logic [BUFFER_DEPTH-1:0] read_select;
    logic [25:0]             data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= BUFFER_DEPTH'(1);
      end else if (buffer_pop) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
    end

    always_comb begin
      data = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        data |= {26{read_select[e]}} & buffer_entry[e][26 * g +: 26];
      end
    end

    assign buffer_head[26 * g +: 26] = data;
  end

  assign fill_valid = (buffer_count != 4'd0);
  assign {fill_first, fill_last, fill_data} = buffer_head;

  // Ready falls while five words can still come: the word register, the
  // input register, the sub-beat that the ready register still admits and
  // the two that may follow the falling edge. The verdict buffer keeps four
  // free entries in the same way, since every sub-beat can end a packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (buffer_count_next <= 4'(BUFFER_DEPTH - 5)) && (verdicts_owed_next <= 4'(VERDICT_DEPTH - 4));
    end
  end

  // ==========================================================================
  // End token
  // ==========================================================================

  logic         end_valid_1;
  logic         end_short_1;
  logic         end_length_1;
  logic         end_words_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_1 <= 1'b0;
    end else begin
      end_valid_1 <= input_valid && input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid && input_last) begin
      end_short_1 <= (beat == 9'd0) || ((beat == 9'd1) && !input_keep[15]);
      end_length_1 <= (beat >= 9'd2) && !plen_short && (beat == plen_beat) && (input_keep == plen_keep);
      end_words_1 <= sent_words || is_data;
    end
  end

  assign check_valid = end_valid_1;
  assign check_digest = digest;

  // Header fields of this PDU are still held, since the next PDU's first
  // sub-beat cannot load them before the next cycle.
  logic [7:0]   datal_words_less;
  logic         end_valid_2;
  logic         end_short_2;
  logic         end_length_2;
  logic         end_words_2;
  logic [15:0]  end_ttag_2;
  logic [15:0]  end_datao_2;
  logic [1:0]   end_slot_2;
  logic         end_cancelled_2;
  logic [3:0]   end_strip_2;
  logic [7:0]   end_word_2;
  logic [7:0]   end_last_2;
  logic [4:0]   end_bytes_2;

  assign datal_words_less = datal[11:4] + {7'd0, datal[3:0] != 4'd0} - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_2 <= 1'b0;
    end else begin
      end_valid_2 <= end_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid_1) begin
      end_short_2 <= end_short_1;
      end_length_2 <= end_length_1;
      end_words_2 <= end_words_1;
      end_ttag_2 <= end_short_1 ? 16'd0 : ttag;
      end_datao_2 <= end_short_1 ? 16'd0 : datao[15:0];
      end_slot_2 <= slot;
      end_strip_2 <= datao[15:12];
      end_word_2 <= datao[11:4];
      end_last_2 <= datal_words_less;
      end_bytes_2 <= (datal[3:0] == 4'd0) ? 5'd16 : {1'b0, datal[3:0]};
    end
  end

  logic         end_valid_3;
  logic         end_pass_3;
  logic         end_words_3;
  logic [15:0]  end_ttag_3;
  logic [15:0]  end_datao_3;
  logic [1:0]   end_slot_3;
  logic         end_cancelled_3;
  logic [3:0]   end_strip_3;
  logic [7:0]   end_word_3;
  logic [7:0]   end_last_3;
  logic [4:0]   end_bytes_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_3 <= 1'b0;
    end else begin
      end_valid_3 <= end_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid_2) begin
      end_pass_3 <= !end_short_2 && end_length_2 && header_ok;
      end_words_3 <= end_words_2;
      end_ttag_3 <= end_ttag_2;
      end_datao_3 <= end_datao_2;
      end_slot_3 <= end_slot_2;
      end_strip_3 <= end_strip_2;
      end_word_3 <= end_word_2;
      end_last_3 <= end_last_2;
      end_bytes_3 <= end_bytes_2;
    end
  end

  logic         end_valid_4;
  logic         end_pass_4;
  logic         end_words_4;
  logic [15:0]  end_ttag_4;
  logic [15:0]  end_datao_4;
  logic         verdict_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_4 <= 1'b0;
    end else begin
      end_valid_4 <= end_valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid_3) begin
      end_pass_4 <= end_pass_3;
      end_words_4 <= end_words_3;
      end_ttag_4 <= end_ttag_3;
      end_datao_4 <= end_datao_3;
      pdu_slot <= end_slot_3;
      pdu_strip <= end_strip_3;
      pdu_word <= end_word_3;
      pdu_last <= end_last_3;
      pdu_bytes <= end_bytes_3;
    end
  end

  // Cancelled bits, loaded with the token and updated while held
  always_ff @(posedge clk) begin
    if (end_valid_1) begin
      end_cancelled_2 <= lookup_cancelled || slot_cancel[slot];
    end else begin
      end_cancelled_2 <= end_cancelled_2 || slot_cancel[end_slot_2];
    end
    if (end_valid_2) begin
      end_cancelled_3 <= end_cancelled_2 || slot_cancel[end_slot_2];
    end else begin
      end_cancelled_3 <= end_cancelled_3 || slot_cancel[end_slot_3];
    end
    if (end_valid_3) begin
      pdu_cancelled <= end_cancelled_3 || slot_cancel[end_slot_3];
    end else begin
      pdu_cancelled <= pdu_cancelled || slot_cancel[pdu_slot];
    end
  end

  assign verdict_pass = end_pass_4 && result_valid && result_match;
  assign pdu_valid = end_valid_4 && end_words_4;
  assign pdu_pass = verdict_pass;

  // ==========================================================================
  // Verdict buffer and output
  // ==========================================================================

  // Every parsed last sub-beat owes one verdict until it reaches the output
  // register.
  logic [32:0]  verdict_entry [VERDICT_DEPTH];
  logic [32:0]  verdict_head;
  logic [2:0]   verdict_write;
  logic [3:0]   verdict_count;
  logic         verdict_empty;
  logic         verdict_push;
  logic         verdict_pop;
  logic         output_load;
  logic [32:0]  verdict_new;
  logic         verdict_clk;

  assign verdict_empty = (verdict_count == 4'd0);
  assign verdicts_owed_next = verdicts_owed + {3'd0, input_valid && input_last} - {3'd0, output_load};
  assign verdict_new = {verdict_pass, end_ttag_4, end_datao_4};
  assign output_load = ready_pin && (end_valid_4 || !verdict_empty);
  assign verdict_push = end_valid_4 && !(verdict_empty && output_load);
  assign verdict_pop = output_load && !verdict_empty;

  rpe_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (verdict_push),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    verdict_entry[verdict_write] <= verdict_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write <= '0;
      verdict_count <= '0;
      verdicts_owed <= '0;
      vrd_valid <= 1'b0;
    end else begin
      if (verdict_push) begin
        verdict_write <= verdict_write + 3'd1;
      end
      verdict_count <= verdict_count + {3'd0, verdict_push} - {3'd0, verdict_pop};
      verdicts_owed <= verdicts_owed_next;
      vrd_valid <= output_load;
    end
  end

  // The read pointer is held one-hot, with its own copy for each half of the
  // entry, so no select bit drives more than 17 multiplexers.
  for (genvar g = 0; g < 2; g++) begin : g_verdict
    localparam int LOW = 17 * g;
    localparam int WIDTH = 17 - g;

    logic [VERDICT_DEPTH-1:0] read_select;
    logic [WIDTH-1:0]         data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= VERDICT_DEPTH'(1);
      end else if (verdict_pop) begin
        read_select <= {read_select[VERDICT_DEPTH-2:0], read_select[VERDICT_DEPTH-1]};
      end
    end

    always_comb begin
      data = '0;
      for (int e = 0; e < VERDICT_DEPTH; e++) begin
        data |= {WIDTH{read_select[e]}} & verdict_entry[e][LOW +: WIDTH];
      end
    end

    assign verdict_head[LOW +: WIDTH] = data;
  end

  // The verdict fields are reset too, so the slice never drives unknown data
  // after a power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {vrd_pass, vrd_ttag, vrd_datao} <= '0;
    end else if (output_load) begin
      {vrd_pass, vrd_ttag, vrd_datao} <= verdict_empty ? verdict_new : verdict_head;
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(word_valid && (buffer_count == 4'(BUFFER_DEPTH)) && !buffer_pop))
        else $error("input buffer overflow");
      assert (!(input_valid && input_last && (verdicts_owed == 4'(VERDICT_DEPTH)) && !output_load))
        else $error("verdict buffer overflow");
    end
  end

  // synthesis translate_on

  // ==========================================================================
  // Idle flag
  // ==========================================================================

  assign idle = !input_valid && (buffer_count == 4'd0) && (beat == 9'd0) && (verdicts_owed == 4'd0) && !vrd_valid && !word_valid;

endmodule
