# ---------------------------------------------------------------------------
# imc_top_eco1.toml
# Sign-off configuration of the top after its first ECO
# ---------------------------------------------------------------------------
include = "signoff/imc_top.limits.toml"
design  = "designs/imc_top_eco1.json"
patience = 3

# ---------------------------------------------------------------------------
# Implementation targets
# ---------------------------------------------------------------------------
# Clock slew at TT is held 5 ps inside the specification's 60 ps, so that
# a late fix that moves one clock buffer still meets it.
[limits]
clock_slew_ps = 55

# ---------------------------------------------------------------------------
# Files from the flow
# ---------------------------------------------------------------------------
# The netlist to prove against is a synthesis of the patched RTL
[files]
synth = "build/flow/imc_top/results/asap7/imc_top/eco1/1_2_yosys.v"
odb   = "build/flow/imc_top/results/asap7/imc_top/eco1/6_final.odb"
gds   = "build/flow/imc_top/results/asap7/imc_top/eco1/6_final.gds"

# ---------------------------------------------------------------------------
# Metal-only change against release 1.1
# ---------------------------------------------------------------------------
[frozen]
start  = "build/flow/imc_top/results/asap7/imc_top/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2 changes metal only, with the spares of the deskew group"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ---------------------------------------------------------------------------
# Memories and the hardened partition
# ---------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The partition's views come from its own flow. The Liberty is the func view
# in both modes, since a macro takes one view per corner; the shift paths
# through the partition's scan ports are timed flat by checks/run_all.sh.
[[macro]]
name = "imc_lane"
lef  = "build/flow/imc_lane/views/imc_lane.lef"
gds  = "build/flow/imc_lane/results/asap7/imc_lane/base/6_final.gds"
lib  = { slow = "build/flow/imc_lane/views/imc_lane_slow.lib", fast = "build/flow/imc_lane/views/imc_lane_fast.lib", typical = "build/flow/imc_lane/views/imc_lane_typical.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/imc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/imc_top.sdc"]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_handshake.request_toggle", "u_handshake.ack_toggle"]
reason = "AHB request and acknowledge toggles between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_level"]
reason = "interrupt level, synchronized into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.request_address", "u_handshake.request_write", "u_handshake.request_wdata"]
reason = "request held on hclk until acknowledged and read on core_clk only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_handshake.response_data"]
reason = "read data held on core_clk and taken into hrdata only after the synchronized acknowledge toggle"

# Each partition synchronizes core_rst_n and its lane reset into both of its
# domains, and its own sign-off checks those synchronizers. At this level
# the ports reach only the partition's pins, which the reset scheme cannot
# follow into the block.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n", "rx*_rst_n"]
to     = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
reason = "reset pins of the hardened partition, synchronized inside it"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "hresetn"]
reason = "asserted asynchronously and released through a reset synchronizer in each clock"

# ---------------------------------------------------------------------------
# Scan ports outside shift
# ---------------------------------------------------------------------------
# The constraints keep the shift budgets on the scan ports in every mode, and
# false-path them in func.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Inputs that the logic does not need
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY alike, so only htrans[1] decides"

# ---------------------------------------------------------------------------
# Scan, added by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"
