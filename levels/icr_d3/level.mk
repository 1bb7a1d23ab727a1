# The derivative at ring depth 3 carries release 1.2's FRAME status bits.
LEVEL_ECOS := frame_status
RING_DEPTH := 3
