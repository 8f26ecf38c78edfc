# Barred cells, before the floorplan's first sizing

# The floorplan stage sizes and swaps cells without the flow's list of barred cells, and would
# bring in the narrow cells that synthesis left out.
set_dont_use $::env(DONT_USE_CELLS)
