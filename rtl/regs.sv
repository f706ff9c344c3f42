// ---------------------------------------------------------------------------
// regs.sv
// Register file and coefficient SRAM arbiter
// ---------------------------------------------------------------------------
module regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Host access from the crossing
  input  logic              request,
  input  logic [15:2]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              request_ready,
  output logic              request_done,
  output logic [31:0]       request_rdata,

  // Control fields
  output logic              align_enable,
  output logic              estimator_enable,
  output logic [15:0]       marker_period,
  output logic [3:0]        decimation,
  output logic [3:0]        gain_step,
  output logic [3:0]        time_step,
  output logic [7:0][15:0]  offsets,
  output logic              load_command,
  output logic              swap_now,
  output logic              set_changed,
  output logic              irq_level,

  // Status
  input  logic              aligned,
  input  logic [7:0]        running_mask,
  input  logic [7:0]        ready_mask,
  input  logic              pending,
  input  logic              swap_busy,
  input  logic              estimator_busy,
  input  logic [15:0]       estimator_steps,
  input  logic [15:0]       estimator_cancels,
  input  logic [31:0]       lane_events,

  // Estimator step and loader beats
  input  logic              step_request,
  input  logic [7:0][1:0]   offset_signs,
  output logic              step_done,
  output logic              step_cancelled,
  input  logic              beat_request,
  input  logic [2:0]        beat_index,
  output logic              beat_granted,

  // Coefficient SRAM command, to every phase
  output logic [7:0]        command_phase,
  output logic              command_host_read,
  output logic              command_host_write,
  output logic              command_step_read,
  output logic              command_step_write,
  output logic              command_beat,
  output logic [2:0]        command_beat_index,
  output logic [7:0]        command_address,
  output logic [127:0]      staging,
  input  logic [127:0]      coef_return,

  // Block SRAM reads
  output logic              block_request,
  output logic              block_select,
  output logic [7:0]        block_address,
  input  logic              block_valid,
  input  logic [63:0]       block_data
);

  typedef enum logic [1:0] {
    IDLE,
    COEF_READ,
    BLOCK_READ
  } state_t;

  state_t state;

  // Register fields
  logic        irq_enable;
  logic [31:0] lane_err;
  logic [15:1] marker_half;
  logic [7:0]  set_select;
  logic [3:0]  offset_step;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  // The host side has already refused unmapped and read-only targets
  logic       register_area;
  logic [4:0] register_index;
  logic       is_coef;
  logic       is_block;
  logic [1:0] coef_word;
  logic [2:0] coef_phase;
  logic [7:0] coef_set;
  logic       block_half;
  logic       write_register;
  logic       write_ctrl;
  logic       write_lane_err;
  logic       write_marker;
  logic       write_set;
  logic       write_command;
  logic       write_est_ctrl;
  logic       write_offset;
  logic       host_coef_read;
  logic       host_coef_write;
  logic       host_coef;
  logic       host_block_read;
  logic       conflict;

  assign register_area  = request_address[15:7] == 9'd0;
  assign register_index = request_address[6:2];
  assign is_coef        = request_address[15];
  assign is_block       = ~request_address[15] & request_address[14];
  assign coef_word      = request_address[3:2];
  assign coef_phase     = request_address[14:12];
  assign coef_set       = request_address[11:4];
  assign block_half     = request_address[2];

  assign write_register = request & request_write & register_area;
  assign write_ctrl     = write_register & (register_index == 5'd1);
  assign write_lane_err = write_register & (register_index == 5'd3);
  assign write_marker   = write_register & (register_index == 5'd4);
  assign write_set      = write_register & (register_index == 5'd5);
  assign write_command  = write_register & (register_index == 5'd6);
  assign write_est_ctrl = write_register & (register_index == 5'd7);
  assign write_offset   = write_register & (register_index[4:3] == 2'b10);

  assign host_coef_read  = request & ~request_write & is_coef & (coef_word == 2'd0);
  assign host_coef_write = request & request_write & is_coef & (coef_word == 2'd3);
  assign host_coef       = host_coef_read | host_coef_write;
  assign host_block_read = request & ~request_write & is_block & ~block_half;

  // Host writes that a pending estimator step must not overwrite
  assign conflict = write_set | write_offset | (host_coef_write & (coef_set == set_select));

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  assign marker_period = {marker_half, 1'b0};

  // The control fields load only on their host writes, so their clock is
  // gated by those writes or the domain's synchronized reset, which each
  // field takes synchronously.
  logic config_load;
  logic config_clk;

  assign config_load = write_ctrl | write_marker | write_set | write_est_ctrl | ~rst_n;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      align_enable     <= 1'b0;
      estimator_enable <= 1'b0;
      irq_enable       <= 1'b0;
      marker_half      <= 15'd32;
      set_select       <= 8'd0;
      decimation       <= 4'd4;
      offset_step      <= 4'd1;
      gain_step        <= 4'd1;
      time_step        <= 4'd1;
    end else begin
      if (write_ctrl) begin
        align_enable     <= request_wdata[0];
        estimator_enable <= request_wdata[1];
        irq_enable       <= request_wdata[2];
      end
      if (write_marker) begin
        marker_half <= request_wdata[15:1];
      end
      if (write_set) begin
        set_select <= request_wdata[7:0];
      end
      if (write_est_ctrl) begin
        decimation  <= request_wdata[3:0];
        offset_step <= request_wdata[11:8];
        gain_step   <= request_wdata[19:16];
        time_step   <= request_wdata[27:24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_command     <= 1'b0;
      swap_now         <= 1'b0;
      set_changed      <= 1'b0;
      irq_level        <= 1'b0;
    end else begin
      load_command <= write_command & request_wdata[0];
      swap_now     <= write_command & request_wdata[1];
      set_changed  <= conflict;
      irq_level    <= irq_enable & (lane_err != 32'd0);
    end
  end

  // Sticky lane errors, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_err <= 32'd0;
    end else if (write_lane_err) begin
      lane_err <= (lane_err & ~request_wdata) | lane_events;
    end else begin
      lane_err <= lane_err | lane_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient SRAM arbitration
  // ---------------------------------------------------------------------------
  // Host first, then the estimator, then the loader, one access a cycle.
  // The estimator's read and write take two cycles in a row; a host access
  // between them only delays the pair, but a conflicting host write from
  // the cycle of the first read on cancels the step. A cancel waits for a
  // cycle without a host access, in which nothing of the step is written.
  logic step_open;
  logic step_pair;
  logic step_conflicted;
  logic step_cancel;
  logic step_commit;
  logic step_read;
  logic beat_grant;

  assign step_open   = step_request & ~step_done & ~step_cancelled;
  assign step_cancel = ~host_coef & step_open & (step_conflicted | conflict);
  assign step_commit = ~host_coef & ~step_cancel & step_pair;
  assign step_read   = ~host_coef & ~step_cancel & ~step_pair & step_open;
  assign beat_grant  = ~host_coef & ~step_commit & ~step_read & beat_request & ~beat_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pair          <= 1'b0;
      step_conflicted    <= 1'b0;
      step_done          <= 1'b0;
      step_cancelled     <= 1'b0;
      beat_granted       <= 1'b0;
      command_host_read  <= 1'b0;
      command_host_write <= 1'b0;
      command_step_read  <= 1'b0;
      command_step_write <= 1'b0;
      command_beat       <= 1'b0;
    end else begin
      step_pair          <= step_read;
      step_conflicted    <= (step_conflicted | (step_open & conflict)) & ~step_cancel & ~step_commit;
      step_done          <= step_commit;
      step_cancelled     <= step_cancel;
      beat_granted       <= beat_grant;
      command_host_read  <= host_coef_read;
      command_host_write <= host_coef_write;
      command_step_read  <= step_read;
      command_step_write <= step_commit;
      command_beat       <= beat_grant;
    end
  end

  // Loaded only with a host access, so the held hclk address is sampled qualified
  always_ff @(posedge clk) begin
    if (host_coef) begin
      command_phase    <= 8'd1 << coef_phase;
    end
    command_beat_index <= beat_index;
    command_address    <= host_coef ? coef_set : set_select;
  end

  // ---------------------------------------------------------------------------
  // Offsets, stepped by the estimator at its commit
  // ---------------------------------------------------------------------------
  logic [7:0][1:0]  offset_signs_local;
  logic [7:0][15:0] offsets_stepped;

  always_ff @(posedge clk) begin
    offset_signs_local <= offset_signs;
  end

  // The offsets load on a host write of one of them or an estimator step,
  // so their clock is gated by those or the domain's synchronized reset.
  logic offsets_load;
  logic offsets_clk;

  assign offsets_load = write_offset | step_commit | ~rst_n;

  clock_gate u_offsets_gate (
    .clk     (clk),
    .enable  (offsets_load),
    .scan_en (scan_en),
    .gclk    (offsets_clk)
  );

  for (genvar phase = 0; phase < 8; phase++) begin : g_offset
    saturating_step u_step (
      .value     (offsets[phase]),
      .direction (offset_signs_local[phase]),
      .step      (offset_step),
      .result    (offsets_stepped[phase])
    );

    always_ff @(posedge offsets_clk) begin
      if (!rst_n) begin
        offsets[phase] <= 16'd0;
      end else if (write_offset && register_index[2:0] == 3'(phase)) begin
        offsets[phase] <= request_wdata[15:0];
      end else if (step_commit) begin
        offsets[phase] <= offsets_stepped[phase];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Windows: staging, holding registers and block reads
  // ---------------------------------------------------------------------------
  logic [95:0] coef_hold;
  logic [31:0] block_hold;
  logic [1:0]  coef_countdown;
  logic        coef_finished;

  for (genvar word = 0; word < 4; word++) begin : g_staging
    always_ff @(posedge clk) begin
      if (request && request_write && is_coef && coef_word == 2'(word)) begin
        staging[32*word +: 32] <= request_wdata;
      end
    end
  end

  // The entry reaches coef_return four cycles after the read is granted
  assign coef_finished = (state == COEF_READ) & (coef_countdown == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      coef_countdown <= 2'd0;
      block_request  <= 1'b0;
    end else begin
      block_request <= host_block_read;
      case (state)
        IDLE: begin
          coef_countdown <= 2'd3;
          if (host_coef_read) begin
            state <= COEF_READ;
          end else if (host_block_read) begin
            state <= BLOCK_READ;
          end
        end
        COEF_READ: begin
          coef_countdown <= coef_countdown - 2'd1;
          if (coef_finished) begin
            state <= IDLE;
          end
        end
        default: begin
          if (block_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (host_block_read) begin
      block_select  <= request_address[11];
      block_address <= request_address[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (coef_finished) begin
      coef_hold <= coef_return[127:32];
    end
  end

  always_ff @(posedge clk) begin
    if (state == BLOCK_READ && block_valid) begin
      block_hold <= block_data[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and completion
  // ---------------------------------------------------------------------------
  logic [31:0] register_data;
  logic [31:0] window_data;

  always_comb begin
    case (register_index)
      5'd1:    register_data = {29'd0, irq_enable, estimator_enable, align_enable};
      5'd2:    register_data = {8'd0, ready_mask, running_mask, 4'd0, swap_busy, estimator_busy, pending, aligned};
      5'd3:    register_data = lane_err;
      5'd4:    register_data = {16'd0, marker_period};
      5'd5:    register_data = {24'd0, set_select};
      5'd7:    register_data = {4'd0, time_step, 4'd0, gain_step, 4'd0, offset_step, 4'd0, decimation};
      5'd8:    register_data = {estimator_cancels, estimator_steps};
      default: register_data = register_index[4] ? {16'd0, offsets[register_index[2:0]]} : 32'd0;
    endcase
  end

  always_comb begin
    case (coef_word)
      2'd1:    window_data = coef_hold[31:0];
      2'd2:    window_data = coef_hold[63:32];
      default: window_data = coef_hold[95:64];
    endcase
  end

  assign request_ready = state == IDLE;
  assign request_done  = (request & ~host_coef_read & ~host_block_read) | coef_finished | ((state == BLOCK_READ) & block_valid);

  always_comb begin
    if (state == COEF_READ) begin
      request_rdata = coef_return[31:0];
    end else if (state == BLOCK_READ) begin
      request_rdata = block_data[31:0];
    end else if (is_coef) begin
      request_rdata = window_data;
    end else if (is_block) begin
      request_rdata = block_hold;
    end else begin
      request_rdata = register_data;
    end
  end

endmodule
