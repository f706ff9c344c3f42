violation type: Lef58SpacingEndOfLine
	srcs: net:net7594
	bbox = (239.3150, 148.0680) - (239.3410, 148.0860) on Layer M2
violation type: Corner Spacing
	srcs: net:net7468 net:net8282
	bbox = (241.9700, 75.1590) - (241.9790, 75.1680) on Layer M2
