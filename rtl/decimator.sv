// ---------------------------------------------------------------------------
// decimator.sv
// Output pair capture into the ping-pong block SRAMs
// ---------------------------------------------------------------------------
module decimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] acq_data,
  input  logic         acq_valid,
  input  logic         capture_enable,
  input  logic         capture_stop,
  input  logic [3:0]   decimation,

  // Captured pair for the statistics
  output logic [127:0] first_vector,
  output logic [127:0] second_vector,
  output logic         first_loaded,
  output logic         second_loaded,
  output logic         block_first,
  output logic         block_done,

  // Host reads
  input  logic         block_request,
  input  logic         block_select,
  input  logic [7:0]   block_address,
  output logic         block_valid,
  output logic [63:0]  block_data
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [127:0] vector;
  logic         vector_valid;

  always_ff @(posedge clk) begin
    vector <= acq_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= acq_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Decimation
  // ---------------------------------------------------------------------------
  // DECIM is clamped to 2..12, so a pair is at least four vectors apart and
  // its four words are written before the next pair arrives.
  logic [3:0]  exponent;
  logic [11:0] spacing_mask;
  logic [11:0] slot;
  logic [5:0]  pair;
  logic        finished;
  logic        take;
  logic        take_first;
  logic        take_second;
  logic        complete;

  always_comb begin
    if (decimation < 4'd2) begin
      exponent = 4'd2;
    end else if (decimation > 4'd12) begin
      exponent = 4'd12;
    end else begin
      exponent = decimation;
    end
  end

  always_ff @(posedge clk) begin
    spacing_mask <= 12'((13'd1 << exponent) - 13'd1);
  end

  // An invalid vector restarts the block at the next valid one
  assign take        = capture_enable & ~finished & vector_valid;
  assign take_first  = take & (slot == 12'd0);
  assign take_second = take & (slot == 12'd1);
  assign complete    = take_second & (pair == 6'd63) & ~capture_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot          <= 12'd0;
      pair          <= 6'd0;
      finished      <= 1'b0;
      first_loaded  <= 1'b0;
      second_loaded <= 1'b0;
      block_done    <= 1'b0;
      block_first   <= 1'b0;
    end else begin
      if (!take || complete) begin
        slot <= 12'd0;
        pair <= 6'd0;
      end else if (slot >= spacing_mask) begin
        // The pair ends once its count reaches the spacing, also where a
        // lower DECIM has put the count past it: the next valid vector
        // starts the next pair
        slot <= 12'd0;
        pair <= pair + 6'd1;
      end else begin
        slot <= slot + 12'd1;
      end
      finished      <= capture_enable & (finished | complete);
      first_loaded  <= take_first;
      second_loaded <= take_second;
      block_done    <= complete;
      if (take_first) begin
        block_first <= pair == 6'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      first_vector <= vector;
    end
    if (take_second) begin
      second_vector <= vector;
    end
  end

  // ---------------------------------------------------------------------------
  // Block writes, four words a pair
  // ---------------------------------------------------------------------------
  logic       filling;
  logic       writing;
  logic [1:0] write_word;
  logic [5:0] write_pair;
  logic       write_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling    <= 1'b0;
      writing    <= 1'b0;
      write_word <= 2'd0;
    end else begin
      if (complete) begin
        filling <= ~filling;
      end
      if (take_first) begin
        writing    <= 1'b1;
        write_word <= 2'd0;
      end else if (writing) begin
        writing    <= write_word != 2'd3;
        write_word <= write_word + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      write_pair  <= pair;
      write_block <= filling;
    end
  end

  // ---------------------------------------------------------------------------
  // Host reads wait for a cycle without a write to the same block
  // ---------------------------------------------------------------------------
  logic       read_waiting;
  logic       read_block;
  logic [7:0] read_address;
  logic       read_grant;

  assign read_grant = read_waiting & ~(writing & (write_block == read_block));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= block_request | (read_waiting & ~read_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (block_request) begin
      read_block   <= block_select;
      read_address <= block_address;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM pins and macros
  // ---------------------------------------------------------------------------
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [63:0]      ram_write_data;
  logic [1:0][63:0] ram_read_data;

  for (genvar block = 0; block < 2; block++) begin : g_block
    logic write_here;
    logic read_here;

    assign write_here = writing & (write_block == 1'(block));
    assign read_here  = read_grant & (read_block == 1'(block));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[block] <= 1'b0;
        ram_write[block]  <= 1'b0;
      end else begin
        ram_enable[block] <= write_here | read_here;
        ram_write[block]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      ram_address[block] <= write_here ? {write_pair, write_word} : read_address;
    end

    sram_block u_sram (
      .clk        (clk),
      .enable     (ram_enable[block]),
      .write      (ram_write[block]),
      .address    (ram_address[block]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[block])
    );
  end

  // Word 0 holds phases 0-3 of the first vector, word 3 phases 4-7 of the second
  always_ff @(posedge clk) begin
    case (write_word)
      2'd0:    ram_write_data <= first_vector[63:0];
      2'd1:    ram_write_data <= first_vector[127:64];
      2'd2:    ram_write_data <= second_vector[63:0];
      default: ram_write_data <= second_vector[127:64];
    endcase
  end

  // Read return
  logic read_issued;
  logic read_issued_block;
  logic read_sampled;
  logic read_sampled_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_sampled <= 1'b0;
      block_valid  <= 1'b0;
    end else begin
      read_issued  <= read_grant;
      read_sampled <= read_issued;
      block_valid  <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_block  <= read_block;
    read_sampled_block <= read_issued_block;
    if (read_sampled) begin
      block_data <= ram_read_data[read_sampled_block];
    end
  end

endmodule
