// ---------------------------------------------------------------------------
// swap_ctrl.sv
// Coefficient swap decision and its fan-out
// ---------------------------------------------------------------------------
module swap_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       record_captured,
  input  logic       pending,
  input  logic       loading,
  input  logic       swap_now,
  output logic [7:0] coef_swap,
  output logic [7:0] record_active,
  output logic       applied,
  output logic       swap_busy,
  output logic       coef_set_active
);

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  logic record_before;
  logic swap_requested;
  logic issued;
  logic in_flight;
  logic issue;
  logic fell;
  logic mirror_swap;
  logic mirror_record;
  logic bank_swap;
  logic bank_record;

  assign fell      = record_before & ~record_captured;
  assign in_flight = issued | mirror_swap;
  assign issue     = pending & ~loading & ~in_flight & ~applied & (fell | (swap_requested & ~record_captured));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_before  <= 1'b0;
      swap_requested <= 1'b0;
      issued         <= 1'b0;
    end else begin
      record_before  <= record_captured;
      swap_requested <= swap_now | (swap_requested & ~applied);
      issued         <= issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Fan-out, one register pair beside each partition
  // ---------------------------------------------------------------------------
  // The record copy leaves one cycle after the sample the decision used, so
  // each bank sees whether a record started meanwhile. The copies are equal
  // by design and must not be merged.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef_swap[lane]     <= 1'b0;
        record_active[lane] <= 1'b0;
      end else begin
        coef_swap[lane]     <= issued;
        record_active[lane] <= record_captured;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mirror of a bank
  // ---------------------------------------------------------------------------
  // Two stages, as the fan-out register and the partition's port register,
  // so applied is true in the cycle in which every bank takes the swap.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_swap   <= 1'b0;
      mirror_record <= 1'b0;
      bank_swap     <= 1'b0;
      bank_record   <= 1'b0;
    end else begin
      mirror_swap   <= issued;
      mirror_record <= record_captured;
      bank_swap     <= mirror_swap;
      bank_record   <= mirror_record;
    end
  end

  assign applied = bank_swap & ~bank_record;

  // ---------------------------------------------------------------------------
  // Busy status
  // ---------------------------------------------------------------------------
  // Held for the five edges from the bank to acq_data, so that a record
  // armed once busy reads 0 holds only words of the new set
  logic [4:0] settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 5'd0;
    end else begin
      settling <= {settling[3:0], applied};
    end
  end

  assign swap_busy = swap_now | swap_requested | pending | (|settling);

  // ---------------------------------------------------------------------------
  // Set in use
  // ---------------------------------------------------------------------------
  // Set from the stage one edge ahead of the last, so that acq_valid rises
  // at F+9 together with the first word of the new set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_set_active <= 1'b0;
    end else if (settling[3]) begin
      coef_set_active <= 1'b1;
    end
  end

endmodule
