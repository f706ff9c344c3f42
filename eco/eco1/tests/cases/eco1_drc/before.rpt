violation type: Lef58SpacingEndOfLine
	srcs: net:net7594
	bbox = (239.3150, 148.0680) - (239.3410, 148.0860) on Layer M2
