violation type: Corner Spacing
	srcs: net:net7468
