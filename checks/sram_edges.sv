// ---------------------------------------------------------------------------
// sram_edges.sv
// Clock edges and access cycles at every SRAM macro
// ---------------------------------------------------------------------------
module sram_edges #(
  parameter string MACRO = ""
) (
  input  logic clk,
  input  logic ram_clk,
  input  logic ce_in
);

  longint cycles   = 0;
  longint edges    = 0;
  longint accesses = 0;

  // The macro samples ce_in at this edge, so the value before the edge counts
  always @(posedge clk) begin
    cycles++;
    if (ce_in) begin
      accesses++;
    end
  end

  always @(posedge ram_clk) begin
    edges++;
  end

  final $display("COUNT sram %m %s %0d %0d %0d", MACRO, edges, accesses, cycles);

endmodule

module sram_edges_clock (
  input  logic core_clk
);

  longint cycles = 0;

  always @(posedge core_clk) begin
    cycles++;
  end

  final $display("COUNT core_clk %m %0d", cycles);

endmodule

bind imc_top sram_edges_clock u_sram_edges_clock (
  .core_clk (core_clk)
);

bind sram_coef sram_edges #(.MACRO("fakeram_256x128")) u_sram_edges (
  .clk     (clk),
  .ram_clk (u_ram.clk),
  .ce_in   (u_ram.ce_in)
);

bind sram_block sram_edges #(.MACRO("fakeram_256x64")) u_sram_edges (
  .clk     (clk),
  .ram_clk (u_ram.clk),
  .ce_in   (u_ram.ce_in)
);
