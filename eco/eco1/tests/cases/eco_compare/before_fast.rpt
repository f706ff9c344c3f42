eco_record.tcl: 3 clock pins of the top written
arrival	u_acq.acq_valid$_SDFF_PN0_/CLK	300.00
arrival	u_swap.settling\[3\]$_SDFF_PN0_/CLK	299.00
arrival	spare_deskew_flop_core_clk/CLK	299.00
path	worst	0.50	u_regs.a/CLK	u_regs.b/D
path	acq_valid_d	80.30	u_deskew.c/CLK	u_acq.acq_valid$_SDFF_PN0_/D
path	spare_flop_d	none	none	none
ECO_RECORD PASS
