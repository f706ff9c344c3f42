# ---------------------------------------------------------------------------
# gate.sdc
# Clock and load of the small power case
# ---------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_load 1 [all_outputs]
