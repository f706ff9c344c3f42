eco_record.tcl: 3 clock pins of the top written
arrival	u_acq.acq_valid$_SDFF_PN0_/CLK	480.10
arrival	u_swap.settling\[3\]$_SDFF_PN0_/CLK	478.20
arrival	spare_deskew_flop_core_clk/CLK	476.90
path	worst	12.80	u_regs.a/CLK	u_regs.b/D
path	acq_valid_d	504.90	u_deskew.c/CLK	u_acq.acq_valid$_SDFF_PN0_/D
path	spare_flop_d	none	none	none
ECO_RECORD PASS
