# Azulene-CCE top level: flow settings by stage

export DESIGN_NAME = azulene_cce
export DESIGN_NICKNAME = azulene_cce
export PLATFORM = asap7
export FLOW_SCRIPTS = $(abspath $(dir $(DESIGN_CONFIG))/../common)
PARTITION_VIEWS = $(abspath $(WORK_HOME)/..)

# libraries
# The partitions come in as hard macros, by the abstracts of their own placed runs.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice.lef \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice_slow.lib \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched_slow.lib

# synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# floorplan
# A 4:1 strip, west to east: ring column, scheduler, slices 0 to 3, host column, with a band
# for control along the north edge. The die is the partitions' height plus 16 um (2 um below
# them, the 12 um band and 2 um above it), and four times as wide. The core ends on a whole row.
include $(dir $(DESIGN_CONFIG))../common/strip.mk
TOP_DIE_HEIGHT := $(shell awk 'BEGIN { print $(PARTITION_HEIGHT) + 16 }')
TOP_DIE_WIDTH := $(shell awk 'BEGIN { print 4 * $(TOP_DIE_HEIGHT) }')
TOP_CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", int($(TOP_DIE_HEIGHT) / 0.27) * 0.27 }')
export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_CORE_HEIGHT)
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
export TOP_RING_COLUMN = 28
export TOP_HOST_COLUMN = 20
export TOP_CHANNEL = 6
export TOP_PARTITION_Y = 2
export PIN_LAYER_H = M4 M6
export PIN_LAYER_V = M5
# Rows stop 3 um short of a partition, which leaves the 6 um channels to wiring alone.
export MACRO_PLACE_HALO = 3 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(dir $(DESIGN_CONFIG))fastroute.tcl
# The control nets of the north band get the bus plan's run layers, M4 to M7, by a hook among the
# tool scripts, which the top's own hook sources before it keeps the port nets.
export CONTROL_LAYERS_TCL = $(TOOL_SCRIPTS)/control_layers.tcl
export CLOCK_LAYERS_TCL = $(TOOL_SCRIPTS)/clock_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))clock_rebalance.tcl
export ECO_CLOCK_TCL = $(dir $(DESIGN_CONFIG))clock_routed_balance.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk 5 10 cfg_clk 1 15
export SCAN_TILE = 5.4
export SCAN_END_EXCLUDE = *stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL = $(dir $(DESIGN_CONFIG))place_repair.tcl
# the cell that port buffering gives the inputs
export PORT_BUFFER = BUFx3_ASAP7_75t_SL
export TNS_END_PERCENT = 100
export REPORT_PATHS = ring_to_slice3 u_ring_rx.* u_slice3 \
  host_to_slice0 u_chunker.* u_slice0 \
  slice0_to_host u_slice0 u_host_tx.* \
  slice3_to_ring u_slice3 u_ring_tx.*

# clock tree
# Setup is repaired at the slow corner and hold at the fast one, each against the partitions'
# views of that corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice_slow.lib \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice_fast.lib \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice_typical.lib \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched_typical.lib
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_prepare.tcl
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_repair.tcl
export CLOCK_WIRE_LAYER = M5
# The trunk (clock_trunk.tcl): three levels of a balanced binary tree, eight taps 79 um apart,
# with repeaters at most 80 um apart, of BUFx24 buffers, which drive the first-level nodes' two
# runs of 79 um with an edge inside the tree's aim. Feed buffers at each tap drive the top's gates
# and registers. A partition pin takes a trunk output within 40 um, chosen by its stage at about
# 32 ps a stage at SS (specification, Clock plan).
export CLOCK_TRUNK_LEVELS = 3
export CLOCK_TRUNK_SPACING = 80
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_STAGE = 32
export CLOCK_TAP_REACH = 40
export CLOCK_FEED_BUFFER = BUFx12f_ASAP7_75t_L
# Groups are padded to the latest group's arrival at SS (clock_balance.tcl), the partitions with
# the mean insertion that their own layouts measured.
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_TRIM = BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export CLOCK_BALANCE_TOLERANCE = 4
export PARTITION_INSERTION_FILES = $(PARTITION_VIEWS)/cce_slice/abstract/cce_slice_slow_insertion.txt \
  $(PARTITION_VIEWS)/cce_sched/abstract/cce_sched_slow_insertion.txt
export FEEDTHROUGH_BUFFER = BUFx4_ASAP7_75t_R
export FEEDTHROUGH_REPEATERS = 1
# The cells on the strip's end buses stay in their columns (bus plan), so one that the legalizer
# left over a partition's edge is moved back before the tree.
export BUS_END_COLUMNS = u_sched west e_in,w_out u_slice3 east e_out,w_in
# The partitions stay on the tree, which balances the top's registers to their clock pins plus
# the insertion that their views give.
export CTS_DETACHED_MACROS =
# The tree takes LVT buffers and gates, as the slice's does: without a list the tree builder
# took RVT buffers at about 40 ps a stage at SS. The clock pins' slew limit of 60 ps is judged
# at the typical corner, and the tree aims at 35 ps at the slow corner. Skew is held to the port
# registers' 30 ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLOCK_GATE = ICGx2_ASAP7_75t_L
export CTS_ARGS = -max_slew 35 -max_skew 30 -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired once, by the routed ECO on extracted wires. Release 1.2 repaired it on the tree
# and again at global routing on estimated wires, which left 6,034 and then 12,301 hold buffers
# before routing, and at sign-off 6,955 of its 14,279 sat in chains whose paths met hold at FF
# with the ECO's margin and without the chain. The tree's repair here is for setup alone. The
# repair after global routing still buffers long wires and repairs setup, since the bus plan's
# control runs need its repeaters (15 runs over 120 um without it), and a hold margin of minus a
# period there leaves every hold end to the ECO.
export CTS_REPAIR_ARGS = -setup
export HOLD_SLACK_MARGIN = -943
# The timing ECO on the routed database aims 15 ps past zero setup slack at the top. Release 1.2
# aimed 35 ps, since flat timing read the ring outputs and scan_out[6] up to 40 ps worse than the
# top's own timing. The means of the two now agree within 1 ps, but flat timing still reads the
# ring outputs 28 ps worse: its reference register for the port budgets lies in the host column
# and shares only the trunk's root with the ring column, where the top's own lies in the ring
# column and gives back 33.6 ps of reconvergence pessimism. With 35 ps the ECO left the ring
# inputs short of hold (K10), whose hold buffers cost setup, so flat setup misses by 2.8 ps here.
export ECO_SETUP_MARGIN = 15
# Hold: flat timing and the top's own sign-off agree on the ring and host inputs (2.2 ps on K7),
# but both read hold 3 to 4 ps below the routed ECO's own timing of the same layout, whose
# reference register for the port budgets comes out up to 4 ps earlier at FF on its own
# extraction. With the default 5 ps the inputs read 2.2 ps at FF, and with 9 ps they read 6.6 ps
# in sign-off and 6.9 ps in flat timing (K9). The first round of the repair stops at its limit of
# a fifth of the instances in hold buffers, 7,244 with either margin on the release layout, so
# the margin costs no buffers there, and the ECO gets five rounds.
export ECO_HOLD_MARGIN = 9
export ECO_LEVEL_ROUNDS = 5
# Slew is repaired 10% inside its limits. At the limit itself, 33 pins of the scan enable's tree
# near the ring column ended 330 ps at SS in sign-off, against 320.
export SLEW_MARGIN = 10

# routing and finishing
# The partitions' GDS is merged into the top's.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/cce_slice/results/asap7/cce_slice/base/6_final.gds \
  $(PARTITION_VIEWS)/cce_sched/results/asap7/cce_sched/base/6_final.gds
# The platform gives M8 and M9 no resistance, so the flow's own drop analysis can't run on a
# grid that reaches them. Sign-off analyses the drop.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PICTURE_WIDTH = 1600
