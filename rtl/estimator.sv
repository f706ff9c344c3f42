// ---------------------------------------------------------------------------
// estimator.sv
// Block statistics and sign-LMS coefficient step
// ---------------------------------------------------------------------------
module estimator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [3:0]      decimation,
  input  logic            pending,
  input  logic            loading,
  input  logic            applied,
  input  logic [127:0]    acq_data,
  input  logic            acq_valid,

  // Step through the register file
  output logic            step_request,
  input  logic            step_done,
  input  logic            step_cancelled,
  output logic [7:0][1:0] offset_signs,
  output logic [7:0][1:0] gain_signs,
  output logic [7:0][1:0] time_signs,
  output logic            load_step,

  // Status
  output logic            busy,
  output logic [15:0]     steps,
  output logic [15:0]     cancels,

  // Host block reads
  input  logic            block_request,
  input  logic            block_select,
  input  logic [7:0]      block_address,
  output logic            block_valid,
  output logic [63:0]     block_data
);

  // The first vector of a new set reaches the decimator's input register
  // six cycles after applied; SETTLE counts five and the state change
  // takes the sixth.
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    CAPTURE,
    TOTAL,
    SIGNS,
    STEP,
    WAIT_LOAD,
    WAIT_SWAP
  } state_t;

  state_t state;

  // The conditions that end a capture also keep the decimator from
  // completing a block in that cycle, so a block that alternates the block
  // SRAMs is always stepped and a discarded one never alternates them.
  logic capture_stop;

  assign capture_stop = ~enable | pending | loading | applied;

  // ---------------------------------------------------------------------------
  // Decimator
  // ---------------------------------------------------------------------------
  logic [127:0] first_vector;
  logic [127:0] second_vector;
  logic         first_loaded;
  logic         second_loaded;
  logic         block_first;
  logic         block_done;

  decimator u_decimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .acq_data       (acq_data),
    .acq_valid      (acq_valid),
    .capture_enable (state == CAPTURE),
    .capture_stop   (capture_stop),
    .decimation     (decimation),
    .first_vector   (first_vector),
    .second_vector  (second_vector),
    .first_loaded   (first_loaded),
    .second_loaded  (second_loaded),
    .block_first    (block_first),
    .block_done     (block_done),
    .block_request  (block_request),
    .block_select   (block_select),
    .block_address  (block_address),
    .block_valid    (block_valid),
    .block_data     (block_data)
  );

  // ---------------------------------------------------------------------------
  // Offset and gain sums
  // ---------------------------------------------------------------------------
  // The first pair of a block loads the sums instead of adding, so any
  // result of an abandoned block is overwritten.
  logic [7:0][22:0] sums;
  logic [7:0][22:0] magnitudes;
  logic             rotate_magnitudes;
  logic             rotate_all;

  for (genvar phase = 0; phase < 8; phase++) begin : g_sum
    logic [15:0] sample;
    logic        negative;
    logic [22:0] sum_base;
    logic [22:0] magnitude_base;

    assign sample         = first_loaded ? first_vector[16*phase +: 16] : second_vector[16*phase +: 16];
    assign negative       = sample[15];
    assign sum_base       = (first_loaded & block_first) ? 23'd0 : sums[phase];
    assign magnitude_base = (first_loaded & block_first) ? 23'd0 : magnitudes[phase];

    always_ff @(posedge clk) begin
      if (first_loaded || second_loaded) begin
        sums[phase]       <= sum_base + {{7{sample[15]}}, sample};
        magnitudes[phase] <= magnitude_base + {7'd0, sample ^ {16{negative}}} + {22'd0, negative};
      end else if (rotate_all) begin
        sums[phase]       <= sums[(phase + 1) % 8];
        magnitudes[phase] <= magnitudes[(phase + 1) % 8];
      end else if (rotate_magnitudes) begin
        magnitudes[phase] <= magnitudes[(phase + 1) % 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour correlations
  // ---------------------------------------------------------------------------
  // Two multipliers take the products of pair p in four cycles: step k
  // forms y(2k) y(2k+1) and y(2k+1) y(2k+2), with y(8) = y0 of the second
  // vector. The first vector is replaced no earlier than the fourth step.
  logic [2:0]  product_slot;
  logic        operand_valid;
  logic [1:0]  operand_step;
  logic        operand_first;
  logic [1:0]  step_index;
  logic [15:0] even_a;
  logic [15:0] even_b;
  logic [15:0] odd_a;
  logic [15:0] odd_b;
  logic [31:0] even_product;
  logic [31:0] odd_product;
  logic        stage_valid;
  logic [1:0]  stage_step;
  logic        stage_first;
  logic        product_valid;
  logic [1:0]  product_step;
  logic        product_first;
  logic        pair_first;

  always_comb begin
    if (first_loaded) begin
      step_index = 2'd0;
    end else if (product_slot[0]) begin
      step_index = 2'd1;
    end else if (product_slot[1]) begin
      step_index = 2'd2;
    end else begin
      step_index = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_slot  <= 3'd0;
      operand_valid <= 1'b0;
      stage_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      product_slot  <= {product_slot[1:0], first_loaded};
      operand_valid <= first_loaded | (|product_slot);
      stage_valid   <= operand_valid;
      product_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_loaded) begin
      pair_first <= block_first;
    end
    operand_step  <= step_index;
    operand_first <= first_loaded ? block_first : pair_first;
    stage_step    <= operand_step;
    stage_first   <= operand_first;
    product_step  <= stage_step;
    product_first <= stage_first;
    even_a        <= first_vector[32*step_index +: 16];
    even_b        <= first_vector[32*step_index + 16 +: 16];
    odd_a         <= first_vector[32*step_index + 16 +: 16];
    odd_b         <= (step_index == 2'd3) ? second_vector[15:0] : first_vector[32*step_index + 32 +: 16];
  end

  signed_multiplier u_even (
    .clk     (clk),
    .a       (even_a),
    .b       (even_b),
    .product (even_product)
  );

  signed_multiplier u_odd (
    .clk     (clk),
    .a       (odd_a),
    .b       (odd_b),
    .product (odd_product)
  );

  logic [7:0][37:0] correlations;

  for (genvar phase = 0; phase < 8; phase++) begin : g_correlation
    logic [31:0] product;
    logic [37:0] base;
    logic        mine;

    assign product = (phase % 2 == 0) ? even_product : odd_product;
    assign mine    = product_valid & (product_step == 2'(phase / 2));
    assign base    = product_first ? 38'd0 : correlations[phase];

    always_ff @(posedge clk) begin
      if (mine) begin
        correlations[phase] <= base + {{6{product[31]}}, product};
      end else if (rotate_all) begin
        correlations[phase] <= correlations[(phase + 1) % 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step signs
  // ---------------------------------------------------------------------------
  // The sums rotate down one place a cycle, so in step i of SIGNS entry 0
  // holds phase i and entry 7 holds phase i-1. TOTAL first adds the eight
  // magnitudes the same way.
  logic [2:0]  count;
  logic [25:0] total;
  logic [26:0] gain_error;
  logic [38:0] skew_error;
  logic [1:0]  offset_sign;
  logic [1:0]  gain_sign;
  logic [1:0]  time_sign;

  assign rotate_magnitudes = state == TOTAL;
  assign rotate_all        = state == SIGNS;

  assign gain_error = {1'b0, magnitudes[0], 3'd0} - {1'b0, total};
  assign skew_error = {correlations[7][37], correlations[7]} - {correlations[0][37], correlations[0]};

  assign offset_sign = (sums[0] == 23'd0) ? 2'b00 : {sums[0][22], 1'b1};
  assign gain_sign   = (gain_error == 27'd0) ? 2'b00 : {gain_error[26], 1'b1};
  assign time_sign   = (skew_error == 39'd0) ? 2'b00 : {skew_error[38], 1'b1};

  always_ff @(posedge clk) begin
    if (state == TOTAL) begin
      total <= ((count == 3'd0) ? 26'd0 : total) + {3'd0, magnitudes[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == SIGNS) begin
      offset_signs <= {offset_sign, offset_signs[7:1]};
      gain_signs   <= {gain_sign, gain_signs[7:1]};
      time_signs   <= {time_sign, time_signs[7:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (applied) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // The step counters load only when a step ends, so their clock is gated
  // by that or the domain's synchronized reset, which they take
  // synchronously.
  logic counters_load;
  logic counters_clk;

  assign counters_load = step_done | step_cancelled | ~rst_n;

  clock_gate u_counters_gate (
    .clk     (clk),
    .enable  (counters_load),
    .scan_en (scan_en),
    .gclk    (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    if (!rst_n) begin
      steps   <= 16'd0;
      cancels <= 16'd0;
    end else begin
      if (step_done) begin
        steps <= steps + 16'd1;
      end
      if (step_cancelled) begin
        cancels <= cancels + 16'd1;
      end
    end
  end

  // The step's own set is pending once the load that it started has ended.
  // A swap applied before that belongs to an earlier set and is not waited
  // for, and a host load that starts after it leaves EST_BUSY to this swap.
  logic own_set_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_set_pending <= 1'b0;
    end else begin
      own_set_pending <= (state == WAIT_SWAP) & (own_set_pending | (pending & ~loading));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= 3'd0;
      step_request <= 1'b0;
      load_step    <= 1'b0;
    end else begin
      load_step <= 1'b0;
      count     <= count + 3'd1;

      case (state)
        IDLE: begin
          if (enable) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (!enable) begin
            state <= IDLE;
          end else if (settle == 3'd0 && !pending && !loading) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          count <= 3'd0;
          if (block_done) begin
            state <= TOTAL;
          end else if (!enable) begin
            state <= IDLE;
          end else if (capture_stop) begin
            state <= SETTLE;
          end
        end
        TOTAL: begin
          if (count == 3'd7) begin
            state <= SIGNS;
          end
        end
        SIGNS: begin
          if (count == 3'd7) begin
            state        <= STEP;
            step_request <= 1'b1;
          end
        end
        STEP: begin
          if (step_done) begin
            state        <= WAIT_LOAD;
            step_request <= 1'b0;
            load_step    <= 1'b1;
          end else if (step_cancelled) begin
            state        <= SETTLE;
            step_request <= 1'b0;
          end
        end
        WAIT_LOAD: begin
          if (loading) begin
            state <= WAIT_SWAP;
          end
        end
        default: begin
          if (!enable) begin
            state <= IDLE;
          end else if (applied && own_set_pending) begin
            state <= SETTLE;
          end
        end
      endcase
    end
  end

  assign busy = (state == TOTAL) | (state == SIGNS) | (state == STEP) | (state == WAIT_LOAD) | (state == WAIT_SWAP);

endmodule
