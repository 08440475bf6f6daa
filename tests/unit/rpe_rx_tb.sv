// ============================================================================
// rpe_rx_tb.sv
// Unit testbench of the receive digest split
// ============================================================================

`timescale 1ns/1ps

module rpe_rx_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         scan_en = 1'b0;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         vrd_valid;
  logic         vrd_ready = 1'b1;
  logic         vrd_pass;
  logic [15:0]  vrd_ttag;
  logic [15:0]  vrd_datao;
  logic [15:0]  lkp_ttag;
  logic         lkp_hit = 1'b1;
  logic [1:0]   lkp_slot = 2'd0;
  logic [3:0]   lkp_k = 4'd10;
  logic         lkp_cancel = 1'b0;
  logic [3:0]   slot_cancel = 4'h0;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [127:0] word_data;
  logic [3:0]   word_pad;
  logic         fill_valid;
  logic         fill_ready = 1'b1;
  logic         fill_first;
  logic         fill_last;
  logic [127:0] fill_data;
  logic         check_valid;
  logic [31:0]  check_digest;
  logic         result_valid = 1'b0;
  logic         result_match = 1'b0;
  logic         pdu_valid;
  logic         pdu_pass;
  logic [1:0]   pdu_slot;
  logic         pdu_cancelled;
  logic [3:0]   pdu_strip;
  logic [7:0]   pdu_word;
  logic [7:0]   pdu_last;
  logic [4:0]   pdu_bytes;
  logic         idle;

  rpe_rx dut (.*);

  // ==========================================================================
  // Packet
  // ==========================================================================

  localparam int MAX_BYTES = 32 + 64 + 4;

  logic [7:0]  packet [MAX_BYTES];
  int          packet_size;
  logic [31:0] sent_digest [$];
  int          errors = 0;
  int          checked = 0;

  // H2CData header at PDO 32, then DATAL random bytes and a random digest
  task automatic build_packet(input int datal);
    logic [31:0] plen;
    logic [31:0] digest;
    plen = 32'd32 + 32'(datal) + 32'd4;
    digest = $urandom;
    for (int i = 0; i < MAX_BYTES; i++) begin
      packet[i] = 8'($urandom);
    end
    packet[0] = 8'h06;
    packet[1] = 8'h02;
    packet[2] = 8'd24;
    packet[3] = 8'd32;
    for (int i = 0; i < 4; i++) begin
      packet[4 + i] = plen[8*i +: 8];
      packet[12 + i] = 8'h00;
      packet[16 + i] = 8'(datal >> (8 * i));
      packet[32 + datal + i] = digest[8*i +: 8];
    end
    packet_size = 32 + datal + 4;
    sent_digest.push_back(digest);
  endtask

  task automatic send_packet();
    int beats;
    beats = (packet_size + 15) / 16;
    for (int index = 0; index < beats; index++) begin
      while (!in_ready) begin
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_last <= (index == beats - 1);
      for (int lane = 0; lane < 16; lane++) begin
        in_data[8*lane +: 8] <= (16 * index + lane < packet_size) ? packet[16 * index + lane] : 8'h00;
        in_keep[lane] <= (16 * index + lane < packet_size);
      end
      @(posedge clk);
      in_valid <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Digest check
  // ==========================================================================

  // Every lane of the last data word is reached, and past lane 12 the digest
  // spills into the next sub-beat.
  always @(posedge clk) begin
    if (rst_n && check_valid) begin
      if (sent_digest.size() == 0) begin
        $display("ERROR digest %h with no packet sent", check_digest);
        errors++;
      end else begin
        if (check_digest !== sent_digest[0]) begin
          $display("ERROR packet %0d: digest %h, expected %h", checked, check_digest, sent_digest[0]);
          errors++;
        end
        void'(sent_digest.pop_front());
        checked++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_last = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int datal = 1; datal <= 64; datal++) begin
      build_packet(datal);
      send_packet();
    end
    repeat (20) @(posedge clk);

    if (checked != 64) begin
      $display("ERROR %0d digests checked, expected 64", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rpe_rx_tb");
    end else begin
      $display("FAIL rpe_rx_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
