# Slice settings for the floorplan check's own test
export MAX_ROUTING_LAYER = M6
export PARTITION_UTILIZATION = 0.52
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SCAN_CHAINS = clk 2 0
