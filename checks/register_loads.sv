// ---------------------------------------------------------------------------
// register_loads.sv
// Counts of clock edges and loads of register groups
// ---------------------------------------------------------------------------
module register_loads_count #(
  parameter string CLOCK = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] probes
);

  longint cycles = 0;
  longint counts [WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      counts[i] = 0;
    end
  end

  // The probes are sampled before the edge, as the flops behind them are
  always @(posedge clk) begin
    cycles++;
    for (int i = 0; i < WIDTH; i++) begin
      if (probes[i]) begin
        counts[i]++;
      end
    end
  end

  final begin
    $display("COUNT cycles %s %0d", CLOCK, cycles);
    for (int i = 0; i < WIDTH; i++) begin
      $display("COUNT probe %s %0d %0d", CLOCK, i, counts[i]);
    end
  end

endmodule
