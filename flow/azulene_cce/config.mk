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
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk 5 10 cfg_clk 1 15
export SCAN_TILE = 5.4
export SCAN_END_EXCLUDE = *stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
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
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CLOCK_WIRE_LAYER = M5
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
# Hold is repaired with 3 ps of margin on the tree, and the routed ECO keeps 5 ps more. With 10
# ps the ring and host input ports took five hold buffers each (190 ps at SS), and their setup
# missed by 7 ps at sign-off.
export HOLD_SLACK_MARGIN = 3
# The timing ECO on the routed database aims 25 ps past zero setup slack at the top. The port
# budgets count from the mean clock arrival of the registers that a session holds: here the top's
# own (388.8 ps at SS), in flat timing every register of the assembled design (370.2 ps), since the
# partitions' registers arrive earlier than the top's. The ring outputs, which end 40 ps after the
# mean in the ring column, lose that difference in flat timing: with an aim of 5 ps they read
# +10.9 ps in the ECO's own timing and -7.6 ps in flat timing (34 ring_tx_data outputs under 10 ps). With 25 ps the flat
# slack was +8.2 ps, until a layout with the scheduler's later outline read -1.6 ps in flat timing
# on scan_out[6] (half a cycle in the functional mode), so the aim is now 35 ps. At zero the ECO
# had left one ring input 0.6 ps short in sign-off.
export ECO_SETUP_MARGIN = 35
# Hold likewise: the host inputs that the ECO left 5 ps met read -2.4 ps at FF in flat timing, so
# the top's ECO keeps 12 ps of hold in hand rather than the partitions' 5.
export ECO_HOLD_MARGIN = 12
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
