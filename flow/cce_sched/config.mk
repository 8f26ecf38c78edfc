# Scheduler partition: flow settings by stage

export DESIGN_NAME = cce_sched
export DESIGN_NICKNAME = cce_sched
export PLATFORM = asap7
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))/../common)

# libraries
# The first threshold listed gives the taps and fill cells. The clock tree has its own list.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# floorplan
# size.tcl works the outline out from the synthesized netlist: the cell area, with every flop at
# its scan flop's size and an allowance for placement, plus the macros, at the target utilization,
# over the height of the strip.
# The allowance is what placement added to the cell area: taps, port buffers and repair, less
# what resizing saved. It was 5.5% in the trial run and 8.0% in the layout of release 1.4, where
# 5.5% placed the cells at 55.0%. It holds the placed utilization to the target, and
# the clock tree comes on top of it.
export PARTITION_UTILIZATION = 0.54
export PARTITION_ALLOWANCE = 0.08
include $(dir $(DESIGN_CONFIG))../common/strip.mk
export PARTITION_MARGIN_X = 1.08
export PARTITION_MARGIN_Y = 1.08
-include $(WORK_HOME)/size.mk
export DIE_AREA
export CORE_AREA
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
# 0.192 um is four M4 tracks and three M6 tracks, so both buses keep to their grids.
export BUS_PIN_PITCH = 0.192
export BUS_LAYER_E = M4
export BUS_LAYER_W = M6
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/partition_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/partition_fastroute.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk 2 0
export SCAN_TILE = 5.4
export SCAN_END_EXCLUDE = *stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100
# Placement also times and buffers the scan enable, which the functional constraints hold at 0.
export TIME_SCAN_PATHS = 1
export REPORT_PATHS = pick_loop u_ready.older* u_ready.*

# clock tree
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have a typical view
# only, which every corner takes.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5
# The SRAMs come off the clock while the tree is built, and go onto the register tree after.
export CTS_DETACHED_MACROS = fakeram*
# A BUFx4 repeater took 114 ps with the slow edge at the end of half a slice of wire; a
# BUFx12f took 25 ps less. The LVT cell is the fastest that the SLVT share leaves room for.
export FEEDTHROUGH_BUFFER = BUFx12f_ASAP7_75t_L
export FEEDTHROUGH_REPEATERS = 2
# Without a list the tree builder took RVT buffers, at about 40 ps a stage at SS, and eight
# stages put the registers 360 ps after the clock pin. The tree is built of SLVT buffers and
# gates here. They are about 1,100 cells, and the scheduler's SLVT share was 9%.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Each clock gate is moved to the centroid of its registers before the tree, and the gates are
# ICGx8DC, which drive most groups without a buffer. Together they took the mean insertion at SS
# from 225 to 205 ps at the tree step and from 215 to 196 ps on the routed layout. Either change
# alone gained about half of that.
export CTS_CLOCK_GATE = ICGx8DC_ASAP7_75t_SL
export PARTITION_CLOCK_TCL = $(FLOW_SCRIPTS)/partition_clock.tcl
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
# The clock pins' slew limit of 60 ps is judged at the typical corner, and the tree aims at 35 ps
# at the slow corner. A looser aim gave no shorter tree, because the fewer stages were each slower.
# Skew is held to the port registers' 30 ps.
export CTS_ARGS = -max_slew 35 -max_skew 30 -buf_list {$(CTS_BUF_LIST)}
# Timing is repaired in POST_CTS_TCL, once the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired without margin on the tree. Padding there cost setup on the input paths, and
# the timing ECO after routing repairs hold with a margin on extracted wires.
export HOLD_SLACK_MARGIN = 0

# finishing
export PICTURE_WIDTH = 800
