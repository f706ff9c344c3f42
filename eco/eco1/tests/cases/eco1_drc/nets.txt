net7468
eco1_reset_b
