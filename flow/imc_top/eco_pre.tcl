# ---------------------------------------------------------------------------
# eco_pre.tcl
# Constraints of the top's ECO on top of the committed SDC
# ---------------------------------------------------------------------------
# The partitions' early derate is kept as the flow's repair has it. The 25 ps
# of extra hold uncertainty on the partitions' clock pins stands for the
# change from global-route to routed parasitics; the ECO times the routed
# parasitics themselves, so those pins take back the constraints' 10 ps.
# With the allowance, the seventh top's ECO read -2.0 ps of hold at a
# partition input where sign-off read +4.9 ps.
source $::env(LEVEL_DIR)/partition_derate.tcl
set_clock_uncertainty -hold 10 [get_pins u_lane*/core_clk]
