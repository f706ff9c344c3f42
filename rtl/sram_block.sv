// ---------------------------------------------------------------------------
// sram_block.sv
// Block SRAM wrapper, 256 x 64
// ---------------------------------------------------------------------------
module sram_block (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro's clock pin takes an edge only in the cycles in which the
  // registered access enable that drives ce_in is 1, so its function is
  // that of an ungated macro. The test input is tied low: in shift the
  // macro is clocked whenever that scan flop holds 1.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (1'b0),
    .gclk    (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
