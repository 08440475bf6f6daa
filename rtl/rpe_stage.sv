// ============================================================================
// rpe_stage.sv
// Ping-pong staging SRAMs and read-back of passing PDUs
// ============================================================================

module rpe_stage (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               scan_en,

  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic               fill_first,
  input  logic               fill_last,
  input  logic [127:0]       fill_data,

  input  logic               pdu_valid,
  input  logic               pdu_pass,
  input  logic [1:0]         pdu_slot,
  input  logic               pdu_cancelled,
  input  logic [3:0]         pdu_strip,
  input  logic [7:0]         pdu_word,
  input  logic [7:0]         pdu_last,
  input  logic [4:0]         pdu_bytes,

  output logic               rb_valid,
  input  logic               rb_ready,
  output logic [1:0]         rb_slot,
  output logic               rb_cancelled,
  output logic [3:0]         rb_strip,
  output logic [7:0]         rb_word,
  output logic [4:0]         rb_bytes,
  output logic [127:0]       rb_data,

  output logic [1:0]         stg_ce,
  output logic [1:0]         stg_we,
  output logic [1:0][7:0]    stg_addr,
  output logic [1:0][127:0]  stg_wd,
  input  logic [1:0][127:0]  stg_rd,

  input  logic [3:0]         slot_cancel,

  output logic               idle
);

  localparam int VERDICT_DEPTH = 10;
  localparam int OUTPUT_DEPTH = 3;

  // ==========================================================================
  // Fill
  // ==========================================================================

  // A buffer is busy from its first word until its PDU fails or its last
  // word has been read, and filled from its last word until its verdict is
  // taken. The first word of a PDU waits for the next buffer in turn to be
  // free, so write and read never meet in one SRAM.
  logic       fill_buffer;
  logic [7:0] fill_address;
  logic [7:0] write_address;
  logic       write;
  logic [1:0] busy;
  logic [1:0] filled;
  logic [1:0] busy_set;
  logic [1:0] filled_set;
  logic [1:0] release_buffer;
  logic [1:0] judged;

  assign fill_ready = !(fill_first && busy[fill_buffer]);
  assign write = fill_valid && fill_ready;
  assign write_address = fill_first ? 8'd0 : fill_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
    end else if (write && fill_last) begin
      fill_buffer <= !fill_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      fill_address <= write_address + 8'd1;
    end
  end

  // ==========================================================================
  // Verdicts
  // ==========================================================================

  // Verdicts can arrive before their words leave the input buffer, so they
  // wait here in PDU order until their buffer is filled. Every waiting PDU
  // has its last word in the eight-word input buffer or is filled in one of
  // the two staging buffers, which bounds the queue at 10 entries.

  typedef struct packed {
    logic       pass;
    logic [1:0] slot;
    logic [3:0] strip;
    logic [7:0] word;
    logic [7:0] last;
    logic [4:0] bytes;
  } verdict_t;

  verdict_t    verdict_entry [VERDICT_DEPTH];
  logic [VERDICT_DEPTH-1:0] verdict_cancelled;
  logic [3:0]  verdict_read;
  logic [3:0]  verdict_write;
  logic [3:0]  verdict_count;
  logic        verdict_clk;
  logic        judge_buffer;
  logic        judge;
  logic        judge_pass;
  logic [1:0]  judge_slot;
  logic        judge_cancelled;
  logic [3:0]  judge_strip;
  logic [7:0]  judge_word;
  logic [7:0]  judge_last;
  logic [4:0]  judge_bytes;

  rpe_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (pdu_valid),
    .test_enable (scan_en),
    .gated_clk   (verdict_clk)
  );

  // Entries are written one by one. With an indexed write, synthesis
  // rounds the array up to a power of two once each entry's slot is read.
  always_ff @(posedge verdict_clk) begin
    for (int e = 0; e < VERDICT_DEPTH; e++) begin
      if (verdict_write == 4'(e)) begin
        verdict_entry[e] <= {pdu_pass, pdu_slot, pdu_strip, pdu_word, pdu_last, pdu_bytes};
      end
    end
  end

  // Cancelled bits stay on the free-running clock, since every waiting
  // entry takes its slot's cancel pulse.
  always_ff @(posedge clk) begin
    for (int e = 0; e < VERDICT_DEPTH; e++) begin
      if (pdu_valid && verdict_write == 4'(e)) begin
        verdict_cancelled[e] <= pdu_cancelled || slot_cancel[pdu_slot];
      end else begin
        verdict_cancelled[e] <= verdict_cancelled[e] || slot_cancel[verdict_entry[e].slot];
      end
    end
  end

  assign {judge_pass, judge_slot, judge_strip, judge_word, judge_last, judge_bytes} = verdict_entry[verdict_read];
  assign judge_cancelled = verdict_cancelled[verdict_read] || slot_cancel[judge_slot];
  assign judge = (verdict_count != 4'd0) && filled[judge_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_read <= '0;
      verdict_write <= '0;
      verdict_count <= '0;
      judge_buffer <= 1'b0;
    end else begin
      if (judge) begin
        verdict_read <= (verdict_read == 4'(VERDICT_DEPTH - 1)) ? 4'd0 : verdict_read + 4'd1;
        judge_buffer <= !judge_buffer;
      end
      if (pdu_valid) begin
        verdict_write <= (verdict_write == 4'(VERDICT_DEPTH - 1)) ? 4'd0 : verdict_write + 4'd1;
      end
      verdict_count <= verdict_count + {3'd0, pdu_valid} - {3'd0, judge};
    end
  end

  // ==========================================================================
  // Read order
  // ==========================================================================

  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_next;
  logic       queue_push;
  logic       queue_pop;
  logic [1:0] queue_left;

  logic [1:0] meta_slot [2];
  logic [1:0] meta_cancelled;
  logic [3:0] meta_strip [2];
  logic [7:0] meta_word [2];
  logic [7:0] meta_last [2];
  logic [4:0] meta_bytes [2];

  assign queue_push = judge && judge_pass;
  assign queue_left = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_left + {1'b0, queue_push};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_head <= queue_next;
    end
    if (queue_push && (queue_left == 2'd0)) begin
      queue_head <= judge_buffer;
    end
    if (queue_push) begin
      queue_next <= judge_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      meta_slot[judge_buffer] <= judge_slot;
      meta_strip[judge_buffer] <= judge_strip;
      meta_word[judge_buffer] <= judge_word;
      meta_last[judge_buffer] <= judge_last;
      meta_bytes[judge_buffer] <= judge_bytes;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (queue_push && judge_buffer == 1'(b)) begin
        meta_cancelled[b] <= judge_cancelled;
      end else begin
        meta_cancelled[b] <= meta_cancelled[b] || slot_cancel[meta_slot[b]];
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic       reading;
  logic       read_buffer;
  logic [7:0] read_address;
  logic       issue;
  logic       issued;
  logic       issued_buffer;
  logic [7:0] issued_address;
  logic [1:0] output_count;

  // An issue needs a free output entry for its data, counting the read
  // still in the SRAM, because the data is valid for one cycle only.
  assign issue = reading && ({1'b0, output_count} + {2'd0, issued} < 3'(OUTPUT_DEPTH));
  assign queue_pop = !reading && (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      issued <= 1'b0;
    end else begin
      if (queue_pop) begin
        reading <= 1'b1;
      end else if (issue && (read_address == meta_last[read_buffer])) begin
        reading <= 1'b0;
      end
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_buffer <= queue_head;
      read_address <= 8'd0;
    end else if (issue) begin
      read_address <= read_address + 8'd1;
    end
    issued_buffer <= read_buffer;
    issued_address <= read_address;
  end

  // ==========================================================================
  // Buffer state
  // ==========================================================================

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      busy_set[b] = write && fill_first && (fill_buffer == 1'(b));
      filled_set[b] = write && fill_last && (fill_buffer == 1'(b));
      judged[b] = judge && (judge_buffer == 1'(b));
      release_buffer[b] = (judge && !judge_pass && (judge_buffer == 1'(b))) || (issue && (read_address == meta_last[read_buffer]) && (read_buffer == 1'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      filled <= '0;
    end else begin
      busy <= (busy | busy_set) & ~release_buffer;
      filled <= (filled | filled_set) & ~judged;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  logic [1:0] write_here;
  logic [1:0] read_here;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_here[b] = write && (fill_buffer == 1'(b));
      read_here[b] = issue && (read_buffer == 1'(b));
      stg_ce[b] = write_here[b] || read_here[b];
      stg_we[b] = write_here[b];
      stg_addr[b] = write_here[b] ? write_address : read_address;
      stg_wd[b] = fill_data;
    end
  end

  // ==========================================================================
  // Read-back buffer
  // ==========================================================================

  typedef struct packed {
    logic [1:0]   slot;
    logic [3:0]   strip;
    logic [7:0]   word;
    logic [4:0]   bytes;
    logic [127:0] data;
  } output_t;

  output_t      output_entry [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] output_cancelled;
  logic         issued_cancelled;
  logic [1:0]   output_read;
  logic [1:0]   output_write;
  logic         output_pop;
  logic [7:0]   captured_word;
  logic [4:0]   captured_bytes;

  assign captured_word = meta_word[issued_buffer] + issued_address;
  assign captured_bytes = (issued_address == meta_last[issued_buffer]) ? meta_bytes[issued_buffer] : 5'd16;
  assign output_pop = rb_valid && rb_ready;

  // Read data is captured in the cycle after the read, without condition.
  // Entries are written one by one, as the verdict entries are.
  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUT_DEPTH; o++) begin
      if (issued && output_write == 2'(o)) begin
        output_entry[o] <= {meta_slot[issued_buffer], meta_strip[issued_buffer], captured_word, captured_bytes, stg_rd[issued_buffer]};
      end
    end
  end

  assign issued_cancelled = meta_cancelled[issued_buffer] || slot_cancel[meta_slot[issued_buffer]];

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUT_DEPTH; o++) begin
      if (issued && output_write == 2'(o)) begin
        output_cancelled[o] <= issued_cancelled;
      end else begin
        output_cancelled[o] <= output_cancelled[o] || slot_cancel[output_entry[o].slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read <= '0;
      output_write <= '0;
      output_count <= '0;
    end else begin
      if (output_pop) begin
        output_read <= (output_read == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : output_read + 2'd1;
      end
      if (issued) begin
        output_write <= (output_write == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : output_write + 2'd1;
      end
      output_count <= output_count + {1'b0, issued} - {1'b0, output_pop};
    end
  end

  assign rb_valid = (output_count != 2'd0);
  assign {rb_slot, rb_strip, rb_word, rb_bytes, rb_data} = output_entry[output_read];
  assign rb_cancelled = output_cancelled[output_read];

  assign idle = (busy == 2'b00) && !reading && !issued && (output_count == 2'd0) && (queue_count == 2'd0) && (verdict_count == 4'd0);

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
      assert (!(write_here[0] && read_here[0]) && !(write_here[1] && read_here[1]))
        else $error("staging SRAM written and read in one cycle");
      assert (!(pdu_valid && (verdict_count == 4'(VERDICT_DEPTH))))
        else $error("staging verdict queue overflow");
    end
  end

  // synthesis translate_on

endmodule
