// ============================================================================
// rpe_cfg.sv
// Configuration commands, POWER register and slice resets
// ============================================================================

module rpe_cfg (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  input  logic                config_valid,
  input  logic [511:0]        config_data,
  input  logic [7:0]          config_present,
  output logic                config_credit,

  input  logic [5:0]          slice_idle,
  input  logic                beats_clear,

  output logic [5:0]          cfg_valid,
  output logic [2:0][7:0]     cfg_addr,
  output logic [2:0][31:0]    cfg_data,

  output logic                clamp,
  output logic [2:0]          clamp_enable,
  output logic [5:0]          slice_rst_n
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // ==========================================================================
  // Beat buffers
  // ==========================================================================

  logic [1:0][7:0]        buffer_command;
  logic [1:0][7:0][2:0]   buffer_target;
  logic [1:0][7:0][7:0]   buffer_addr;
  logic [1:0][7:0][31:0]  buffer_word;
  logic [1:0]             buffer_full;
  logic [1:0]             buffer_clk;
  logic [1:0]             buffer_load;
  logic                   write_slot;
  logic                   read_slot;
  logic                   release_beat;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [7:0]       command;
    logic [7:0][2:0]  target;
    logic [7:0][7:0]  addr;
    logic [7:0][31:0] word;

    assign buffer_load[b] = config_valid && (write_slot == 1'(b)) && !buffer_full[b];

    rpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[b])
    );

    always_ff @(posedge buffer_clk[b]) begin
      for (int c = 0; c < 8; c++) begin
        command[c] <= config_present[c] && config_data[64 * c + 63];
        target[c] <= config_data[64 * c + 56 +: 3];
        addr[c] <= config_data[64 * c + 40 +: 8];
        word[c] <= config_data[64 * c +: 32];
      end
    end

    assign buffer_command[b] = command;
    assign buffer_target[b] = target;
    assign buffer_addr[b] = addr;
    assign buffer_word[b] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_load[b]) begin
          buffer_full[b] <= 1'b1;
        end else if (release_beat && (read_slot == 1'(b))) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (config_valid && !buffer_full[write_slot]) begin
        write_slot <= !write_slot;
      end
      if (release_beat) begin
        read_slot <= !read_slot;
      end
    end
  end

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    EXECUTE,
    SETTLE
  } phase_t;

  // Steps of a POWER write: clamp request, set reset, clear reset, release.
  typedef enum logic [2:0] {
    STEP_CLAMP,
    STEP_SET_RESET,
    STEP_CLEAR_RESET,
    STEP_RELEASE,
    STEP_DONE
  } step_t;

  phase_t     phase;
  step_t      step;
  logic [2:0] command_index;
  logic [2:0] settle_count;

  logic        command_valid;
  logic [2:0]  command_target;
  logic [7:0]  command_addr;
  logic [31:0] command_word;
  logic        power_write;
  logic        command_done;
  logic        request_clamp;
  logic        request_reset;

  // One-hot AND-OR select of the current command
  logic command_present;

  always_comb begin
    command_present = 1'b0;
    command_target = '0;
    command_addr = '0;
    command_word = '0;
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 8; c++) begin
        if ((read_slot == 1'(b)) && (command_index == 3'(c))) begin
          command_present = command_present | buffer_command[b][c];
          command_target = command_target | buffer_target[b][c];
          command_addr = command_addr | buffer_addr[b][c];
          command_word = command_word | buffer_word[b][c];
        end
      end
    end
  end

  assign command_valid = buffer_full[read_slot] && command_present;
  assign power_write = command_valid && (command_target == 3'd7) && (command_addr == 8'h00);
  assign request_clamp = command_word[0];
  assign request_reset = command_word[1];

  // POWER register and its step conditions
  logic       slice_reset;
  logic [5:0] reset_age;
  logic       quiet;
  logic       set_clamp;
  logic       set_reset;
  logic       clear_reset;
  logic       clear_clamp;

  // Slice idle flags are registered at their column, and the east column's
  // take one relay register in column 1. beats_clear covers the beats on
  // their way to the slices until these flags can show them.
  logic [5:0] idle_q;
  logic [5:0] idle_west;
  logic [5:0] idle_relay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      idle_relay <= '0;
    end else begin
      idle_q <= slice_idle;
      idle_relay <= idle_q & 6'b100100;
    end
  end

  assign idle_west = idle_relay | (idle_q & 6'b011011);
  assign quiet = beats_clear && (&idle_west);

  always_comb begin
    set_clamp = 1'b0;
    set_reset = 1'b0;
    clear_reset = 1'b0;
    clear_clamp = 1'b0;
    command_done = 1'b0;
    if (phase == EXECUTE && buffer_full[read_slot]) begin
      if (!power_write) begin
        command_done = 1'b1;
      end else begin
        case (step)
          STEP_CLAMP: begin
            set_clamp = request_clamp && !clamp && quiet;
          end
          STEP_SET_RESET: begin
            set_reset = request_reset && clamp && !slice_reset;
          end
          STEP_CLEAR_RESET: begin
            clear_reset = !request_reset && slice_reset && (reset_age >= 6'd15);
          end
          STEP_RELEASE: begin
            clear_clamp = !request_clamp && clamp && !slice_reset && (reset_age == 6'd63);
          end
          default: begin
            command_done = 1'b1;
          end
        endcase
      end
    end
  end

  // A step moves on once its condition no longer holds it back.
  logic step_next;

  always_comb begin
    case (step)
      STEP_CLAMP:       step_next = !(request_clamp && !clamp) || set_clamp;
      STEP_SET_RESET:   step_next = 1'b1;
      STEP_CLEAR_RESET: step_next = !(!request_reset && slice_reset) || clear_reset;
      STEP_RELEASE:     step_next = !(!request_clamp && clamp && !slice_reset) || clear_clamp;
      default:          step_next = 1'b0;
    endcase
  end

  assign release_beat = (phase == SETTLE) && (settle_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= EXECUTE;
      step <= STEP_CLAMP;
      command_index <= 3'd0;
      settle_count <= 3'd0;
      config_credit <= 1'b0;
    end else begin
      config_credit <= release_beat;

      if (phase == EXECUTE && buffer_full[read_slot]) begin
        if (command_done) begin
          step <= STEP_CLAMP;
          command_index <= command_index + 3'd1;
          if (command_index == 3'd7) begin
            phase <= SETTLE;
            settle_count <= SETTLE_CYCLES;
          end
        end else if (step_next) begin
          step <= step_t'(step + 3'd1);
        end
      end

      if (phase == SETTLE) begin
        if (settle_count == 3'd0) begin
          phase <= EXECUTE;
        end else begin
          settle_count <= settle_count - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // POWER register
  // ==========================================================================

  // Always on and kept off the scan chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp <= 1'b1;
      slice_reset <= 1'b1;
      reset_age <= 6'd0;
    end else begin
      if (set_clamp) begin
        clamp <= 1'b1;
      end else if (clear_clamp) begin
        clamp <= 1'b0;
      end

      if (set_reset) begin
        slice_reset <= 1'b1;
      end else if (clear_reset) begin
        slice_reset <= 1'b0;
      end

      if (set_reset || clear_reset) begin
        reset_age <= 6'd0;
      end else if (reset_age != 6'd63) begin
        reset_age <= reset_age + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Column copies of the clamp and slice resets
  // ==========================================================================

  // Both copies pass from column to column with the same delay, so the
  // clamp still precedes the slice reset, and the 64-cycle rule holds, at
  // every column. The reset copy is the slice boundary register of the
  // column's two slices.
  logic [2:0] clamp_column;
  logic [2:0] reset_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_column <= 3'b111;
      reset_column <= 3'b111;
    end else begin
      clamp_column <= {clamp_column[1:0], clamp};
      reset_column <= {reset_column[1:0], slice_reset};
    end
  end

  assign slice_rst_n = ~{reset_column, reset_column};

  assign clamp_enable = clamp_column & {3{!scan_mode}};

  // ==========================================================================
  // Slice writes, one register per column
  // ==========================================================================

  logic [5:0] write_select;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      write_select[s] = command_done && command_valid
                        && ((command_target == 3'(s)) || (command_target == 3'd6));
    end
  end

  logic [2:0][5:0] column_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid[0] <= write_select;
      column_valid[1] <= column_valid[0];
      column_valid[2] <= column_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr[0] <= command_addr;
    cfg_data[0] <= command_word;
    cfg_addr[1] <= cfg_addr[0];
    cfg_data[1] <= cfg_data[0];
    cfg_addr[2] <= cfg_addr[1];
    cfg_data[2] <= cfg_data[1];
  end

  assign cfg_valid[0] = column_valid[0][0];
  assign cfg_valid[3] = column_valid[0][3];
  assign cfg_valid[1] = column_valid[1][1];
  assign cfg_valid[4] = column_valid[1][4];
  assign cfg_valid[2] = column_valid[2][2];
  assign cfg_valid[5] = column_valid[2][5];

endmodule
