# Flow steps that call gatesyn, laypnr and openroad: synthesis to GDS, and abstracts

# Each level is built under build/flow/LEVEL by the stock flow (ORFS) with laypnr as its router,
# from the netlist of gatesyn. A stage reruns when the content of one of its inputs changes: its
# stamp file holds their checksums and is rewritten only when they differ.

# Results depend on the thread count, so it is fixed.
FLOW_THREADS := 4
FLOW_LEVELS := cce_slice cce_sched azulene_cce
FLOW_PARTITIONS := cce_slice cce_sched
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_ROUTER := /usr/local/bin/laypnr
# Clock inverters are kept for the clock tree. Placement repair would otherwise take them as data
# inverters, also on scan paths, which scripts/check_floorplan.py traces through BUF, INV and HB
# cells only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* CKINVDC*
FLOW_COMMON := $(CURDIR)/flow/common
# Rounds and hold margin of the timing ECO on the routed database. Flat timing reads hold inside a
# partition a few ps worse than the partition's own run.
FLOW_ECO_ROUNDS ?= 3
FLOW_ECO_HOLD_MARGIN ?= 5

.PHONY: flow flow-force
flow: $(foreach level,$(FLOW_LEVELS),place-$(level))
flow-force:

# RTL of a level, with the packages first: a partition's own folder and the shared ones, and the
# whole of rtl/ for the top, so that a change to the top's units leaves the partitions alone.
flow_rtl_folders.cce_slice := rtl/lib rtl/slice
flow_rtl_folders.cce_sched := rtl/lib rtl/sched
flow_rtl_folders.azulene_cce := rtl
flow_rtl_sources = $(abspath $(shell find $(flow_rtl_folders.$(1)) -name '*.sv'))
flow_rtl = $(CURDIR)/rtl/cce_pkg.sv $(sort $(filter-out %/cce_pkg.sv,$(filter %_pkg.sv,$(call flow_rtl_sources,$(1))))) \
  $(sort $(filter-out %_pkg.sv,$(call flow_rtl_sources,$(1))))

# functional constraints of a level
flow_sdc = constraints/$(1)_func.sdc

# The partitions' views, which the top reads in every stage from its floorplan on.
flow_views = $(if $(filter azulene_cce,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(addprefix $(FLOW_BUILD)/$(part)/abstract/$(part),.lef _slow.lib _fast.lib)))
flow_views_done = $(if $(filter azulene_cce,$(1)),$(foreach part,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(part)/stamps/abstract.done))

# Scripts of the top's clock tree stage beyond the common ones: its trunk and group balance, and
# the partitions' measured insertion that the balance reads.
flow_cts_hooks.azulene_cce := $(addprefix flow/azulene_cce/,cts_prepare.tcl cts_repair.tcl clock_trunk.tcl clock_balance.tcl) \
  $(foreach part,$(FLOW_PARTITIONS),$(FLOW_BUILD)/$(part)/abstract/$(part)_slow_insertion.txt)

# Scripts of the top's routing stage beyond the stock flow: its global route hook, the control
# nets' layers that the hook sources (kept here, since they use laypnr's own command, and named in
# its config.mk through TOOL_SCRIPTS) and the routed ECO's bus end step.
flow_route_hooks.azulene_cce := tools/control_layers.tcl tools/clock_layers.tcl flow/common/bus_end_eco.tcl \
  flow/azulene_cce/global_route.tcl flow/azulene_cce/clock_rebalance.tcl flow/azulene_cce/clock_balance.tcl \
  flow/azulene_cce/clock_routed_balance.tcl

# The stock flow, one stage at a time.
flow_orfs = cd $(FLOW_BUILD)/$(1) && env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  TOOL_SCRIPTS=$(CURDIR)/tools \
  OPENROAD_EXE=$(FLOW_ROUTER) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(abspath $(call flow_sdc,$(1))) \
  CONSTRAINTS_SDC=$(abspath $(call flow_sdc,$(1))) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A laypnr or openroad session with the flow's variables of the level.
flow_session = cd $(FLOW_BUILD)/$(1) && set -a && . $(FLOW_BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh && set +a && \
  NUM_CORES=$(FLOW_THREADS)

# $(1) stamp, $(2) inputs, $(3) stages it follows
define flow_inputs
$(1): $(3) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $$(notdir $$(basename $$@)) changed"; fi
endef

# Timing of a stage, one corner a session as sign-off times it: setup at the slow corner, hold at
# the fast one, clock pin slew at the typical one. $(1) level, $(2) stage, $(3) parasitics
define flow_report_stage
	for corner in slow typical fast; do \
	  libraries=$${corner^^}_LIB_FILES; \
	  ( $(call flow_session,$(1)) REPORT_LIBERTY="$${!libraries}" REPORT_CORNER=$$corner REPORT_DB=$($(1)_RESULTS)/$(2).odb \
	    REPORT_PARASITICS=$(3) REPORT_SDC=$(abspath $(call flow_sdc,$(1))) env -u TIME_SCAN_PATHS \
	    $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/report_stage.tcl ) \
	    > $($(1)_REPORTS)/$(2)_timing_$$corner.rpt 2> $($(1)_LOGS)/$(2)_report_$$corner.log || exit 1; \
	done
	grep -h -A4 "^== timing" $($(1)_REPORTS)/$(2)_timing_slow.rpt
	grep -h "worst slack min" $($(1)_REPORTS)/$(2)_timing_fast.rpt | sed 's/^/fast: /'
	grep -h -E "setup skew|hold skew|^ *[-0-9.]+ +[-0-9.]+ latency$$" $($(1)_REPORTS)/$(2)_timing_slow.rpt
	grep -h "^clock pin slew" $($(1)_REPORTS)/$(2)_timing_*.rpt
endef

define flow_level
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
$(1)_REPORTS := $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
$(1)_LOGS := $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
$(1)_STAMPS := $(FLOW_BUILD)/$(1)/stamps
$(1)_CONFIG := flow/$(1)/config.mk flow/common/strip.mk tools/tools.mk
$(1)_VIEWS := $$(call flow_views,$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1)
synth-$(1): $$($(1)_STAMPS)/synth.done
floorplan-$(1): $$($(1)_STAMPS)/floorplan.done
place-$(1): $$($(1)_STAMPS)/report.done $$($(1)_STAMPS)/picture.done
cts-$(1): $$($(1)_STAMPS)/cts.done
route-$(1): $$($(1)_STAMPS)/route.done
finish-$(1): $$($(1)_STAMPS)/finish.done

# synthesis
# The top's synthesis reads the partitions' views, so it follows them.
$(call flow_inputs,$$($(1)_STAMPS)/synth.inputs,$$(call flow_rtl,$(1)) $$(call flow_sdc,$(1)) tools/synth.tcl $$($(1)_CONFIG) $$($(1)_VIEWS),$$(call flow_views_done,$(1)))
$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.inputs
	mkdir -p $(FLOW_BUILD)/$(1)/synth $$($(1)_REPORTS) $$($(1)_LOGS)
	$$(call flow_orfs,$(1)) vars
	$$(call flow_session,$(1)) SYNTH_RTL="$$(call flow_rtl,$(1))" SYNTH_SDC=$$(abspath $$(call flow_sdc,$(1))) \
	  SYNTH_BLACKBOXES="$$(filter-out $(1),$$(if $$(filter azulene_cce,$(1)),$(FLOW_PARTITIONS)))" \
	  SYNTH_NETLIST=$(FLOW_BUILD)/$(1)/synth/$(1).v SYNTH_REPORTS=$$($(1)_REPORTS) SIGNOFF_SDC_DIR=/opt/signoff \
	  SYNTH_DONT_USE="$(FLOW_DONT_USE)" gatesyn $(CURDIR)/tools/synth.tcl > $$($(1)_LOGS)/1_0_gatesyn.log 2>&1
	grep -h "FLOW-040" $$($(1)_LOGS)/1_0_gatesyn.log
	$$(call flow_orfs,$(1)) do-yosys do-1_synth
	touch $$@

# floorplan: outline, macros, pins, scan flops, taps and power grid
$(call flow_inputs,$$($(1)_STAMPS)/floorplan.inputs,$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$(wildcard flow/$(1)/*.tcl) $(addprefix $(FLOW_COMMON)/,floorplan_setup.tcl size.tcl macro_row.tcl partition_pins.tcl partition_fastroute.tcl scan_swap.tcl partition_pdn.tcl write_def.tcl) $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/synth.done $$(call flow_views_done,$(1)))
$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.inputs
	$$(if $$(filter $(1),$(FLOW_PARTITIONS)),$$(call flow_session,$(1)) SIZE_FILE=$(FLOW_BUILD)/$(1)/size.mk \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/size.tcl > $$($(1)_LOGS)/2_0_size.log 2>&1 && cat $$($(1)_REPORTS)/size.txt)
	$$(call flow_orfs,$(1)) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$$(call flow_session,$(1)) STAGE_DB=$$($(1)_RESULTS)/2_floorplan.odb STAGE_DEF=$$($(1)_RESULTS)/2_floorplan.def \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/write_def.tcl > $$($(1)_LOGS)/2_5_write_def.log 2>&1
	touch $$@

# placement: scan stitching, timing-driven global placement, repair and legalization
$(call flow_inputs,$$($(1)_STAMPS)/place.inputs,$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $(addprefix $(FLOW_COMMON)/,scan_stitch.tcl place_repair.tcl write_def.tcl) $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/floorplan.done)
$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.inputs
	$$(call flow_orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call flow_session,$(1)) STAGE_DB=$$($(1)_RESULTS)/3_place.odb STAGE_DEF=$$($(1)_RESULTS)/3_place.def \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/write_def.tcl > $$($(1)_LOGS)/3_6_write_def.log 2>&1
	touch $$@

# Placed timing with the functional constraints as sign-off reads them, with scan_en held at 0.
$(call flow_inputs,$$($(1)_STAMPS)/report.inputs,$$($(1)_RESULTS)/3_place.odb $$(call flow_sdc,$(1)) $(FLOW_COMMON)/report_place.tcl $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/place.done)
$$($(1)_STAMPS)/report.done: $$($(1)_STAMPS)/report.inputs
	$$(call flow_session,$(1)) REPORT_SDC=$$(abspath $$(call flow_sdc,$(1))) env -u TIME_SCAN_PATHS \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/report_place.tcl \
	  > $$($(1)_REPORTS)/3_place_timing.rpt 2> $$($(1)_LOGS)/3_7_report.log
	grep -A2 "^== timing" $$($(1)_REPORTS)/3_place_timing.rpt
	touch $$@

# picture of the placed level
$(call flow_inputs,$$($(1)_STAMPS)/picture.inputs,$$($(1)_RESULTS)/3_place.def $(FLOW_COMMON)/picture.tcl tools/tools.mk,$$($(1)_STAMPS)/place.done)
$$($(1)_STAMPS)/picture.done: $$($(1)_STAMPS)/picture.inputs
	$$(call flow_session,$(1)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_RESULTS)/3_place.def \
	  PICTURE_PNG=$$($(1)_REPORTS)/3_place.png PICTURE_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/picture.tcl > $$($(1)_LOGS)/3_8_picture.log 2>&1
	test -s $$($(1)_REPORTS)/3_place.png
	touch $$@
# clock tree: SRAM clock pins off, tree, SRAM clock pins on the register tree, port budgets on the
# tree, timing repair at both corners and legalization
$(call flow_inputs,$$($(1)_STAMPS)/cts.inputs,$$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$(call flow_sdc,$(1)) $(addprefix $(FLOW_COMMON)/,cts_prepare.tcl cts_repair.tcl partition_clock.tcl write_def.tcl report_stage.tcl) $$(flow_cts_hooks.$(1)) $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/place.done)
$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.inputs
	$$(call flow_orfs,$(1)) do-4_1_cts do-4_cts
	grep -h -E "SRAM clock pins|, beside " $$($(1)_LOGS)/4_1_cts.log
	$$(call flow_session,$(1)) STAGE_DB=$$($(1)_RESULTS)/4_cts.odb STAGE_DEF=$$($(1)_RESULTS)/4_cts.def \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/write_def.tcl > $$($(1)_LOGS)/4_2_write_def.log 2>&1
	$$(call flow_report_stage,$(1),4_cts,placement)
	touch $$@

# Routing: global route with repair, then detailed route only if no edge overflows, and a timing
# ECO on the routed database that repairs setup and hold on extracted wires.
$(call flow_inputs,$$($(1)_STAMPS)/route.inputs,$$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc $$(call flow_sdc,$(1)) $(addprefix $(FLOW_COMMON)/,write_def.tcl report_stage.tcl) tools/route_eco.tcl $$(flow_route_hooks.$(1)) $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/cts.done)
$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.inputs
	$$(call flow_orfs,$(1)) do-5_1_grt
	$$(call flow_report_stage,$(1),5_1_grt,global_route)
	@last=$$$$(grep -h -E "GRT-90(10|38)" $$($(1)_LOGS)/5_1_grt.log | tail -1); \
	echo "global route: $$$${last:-no overflow}"; \
	case "$$$$last" in ""|*"all have free tracks"*|*" 0 edges short of tracks"*) ;; \
	  *) echo "global route of $(1) overflows, so it is not routed in detail"; exit 1;; esac
	$$(call flow_orfs,$(1)) do-5_2_route
	grep -h "Number of violations" $$($(1)_LOGS)/5_2_route.log | tail -1
	cp $$($(1)_RESULTS)/5_2_route.odb $$($(1)_RESULTS)/5_2_route_unrepaired.odb
	$$(call flow_session,$(1)) ECO_DB_IN=$$($(1)_RESULTS)/5_2_route_unrepaired.odb ECO_DB_OUT=$$($(1)_RESULTS)/5_2_route.odb \
	  ECO_SDC=$$(abspath $$(call flow_sdc,$(1))) ECO_ROUNDS=$(FLOW_ECO_ROUNDS) ECO_HOLD_MARGIN_DEFAULT=$(FLOW_ECO_HOLD_MARGIN) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" env -u TIME_SCAN_PATHS \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/tools/route_eco.tcl > $$($(1)_LOGS)/5_2_eco.log 2>&1
	grep -h -E "^worst slack|Number of violations" $$($(1)_LOGS)/5_2_eco.log | tail -3
	$$(call flow_session,$(1)) STAGE_DB=$$($(1)_RESULTS)/5_2_route.odb STAGE_DEF=$$($(1)_RESULTS)/5_2_route.def \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/write_def.tcl > $$($(1)_LOGS)/5_4_write_def.log 2>&1
	touch $$@

# finishing: filler cells, density fill, final database, DEF, netlist and GDS, routed timing, picture
$(call flow_inputs,$$($(1)_STAMPS)/finish.inputs,$$($(1)_RESULTS)/5_2_route.odb $$(call flow_sdc,$(1)) $(addprefix $(FLOW_COMMON)/,report_stage.tcl picture.tcl) $$($(1)_CONFIG) $$($(1)_VIEWS),$$($(1)_STAMPS)/route.done)
$$($(1)_STAMPS)/finish.done: $$($(1)_STAMPS)/finish.inputs
	$$(call flow_orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$(call flow_orfs,$(1)) do-gds
	test -s $$($(1)_RESULTS)/6_final.def -a -s $$($(1)_RESULTS)/6_final.gds -a -s $$($(1)_RESULTS)/6_final.v
	$$(call flow_report_stage,$(1),6_final,extraction)
	$$(call flow_session,$(1)) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_RESULTS)/6_final.def \
	  PICTURE_PNG=$$($(1)_REPORTS)/6_final.png PICTURE_LEFS="$$$$TECH_LEF $$$$SC_LEF $$$$ADDITIONAL_LEFS" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/picture.tcl > $$($(1)_LOGS)/6_8_picture.log 2>&1
	test -s $$($(1)_REPORTS)/6_final.png
	touch $$@
endef

# Abstracts, one session a corner, from constraints without driving cells: the partitions' for the
# top, and the top's own as a hand-off view.
# They are written from the routed database once it exists, or is being built (finish, handoff or
# signoff among the goals), and until then from placement.
define flow_abstract
.PHONY: abstract-$(1)
abstract-$(1): $$($(1)_STAMPS)/abstract.done
$(1)_ABSTRACT_STAGE := $$(if $$(or $$(wildcard $$($(1)_RESULTS)/6_final.odb),$$(filter finish-$(1) handoff signoff,$$(MAKECMDGOALS))),6_final,3_place)
$(1)_ABSTRACT_AFTER := $$(if $$(filter 6_final,$$($(1)_ABSTRACT_STAGE)),finish,place)
$(1)_ABSTRACT_PARASITICS := $$(if $$(filter 6_final,$$($(1)_ABSTRACT_STAGE)),extraction,placement)

$(call flow_inputs,$$($(1)_STAMPS)/abstract.inputs,$$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).odb $$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).sdc $(FLOW_COMMON)/abstract.tcl $$($(1)_CONFIG),$$($(1)_STAMPS)/$$($(1)_ABSTRACT_AFTER).done)
$$($(1)_STAMPS)/abstract.done: $$($(1)_STAMPS)/abstract.inputs
	mkdir -p $(FLOW_BUILD)/$(1)/abstract
	grep -v set_driving_cell $$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).sdc > $(FLOW_BUILD)/$(1)/abstract/$(1).sdc
	for corner in slow typical fast; do \
	  libraries=$$$${corner^^}_LIB_FILES; \
	  ( $$(call flow_session,$(1)) ABSTRACT_CORNER=$$$$corner ABSTRACT_LIBERTY="$$$${!libraries}" \
	    ABSTRACT_DB=$$($(1)_RESULTS)/$$($(1)_ABSTRACT_STAGE).odb ABSTRACT_SDC=$(FLOW_BUILD)/$(1)/abstract/$(1).sdc \
	    ABSTRACT_PARASITICS=$$($(1)_ABSTRACT_PARASITICS) ABSTRACT_DIR=$(FLOW_BUILD)/$(1)/abstract \
	    $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/abstract.tcl ) \
	    > $$($(1)_LOGS)/abstract_$$$$corner.log 2>&1 || exit 1; \
	done
	echo "abstracts of $(1) from $$($(1)_ABSTRACT_STAGE)"
	touch $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_abstract,$(level))))

# Hand-off constraints of a level, one for each mode, with port delays as numbers relative to the
# clock: the reference registers' latency at the slow and the fast corner, one session each, on
# the sign-off parasitics that make handoff writes beside them.
FLOW_HANDOFF := $(CURDIR)/build/handoff
define flow_handoff_sdc
.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1): finish-$(1)
	mkdir -p $(FLOW_HANDOFF)/$(1)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    libraries=$$$${corner^^}_LIB_FILES; spef=$$$$( [ $$$$corner = slow ] && echo SS || echo FF ); \
	    ( $$(call flow_session,$(1)) HANDOFF_LIBERTY="$$$${!libraries}" HANDOFF_DB=$$($(1)_RESULTS)/6_final.odb \
	      HANDOFF_SPEF=$(FLOW_HANDOFF)/$(1)/$(1)_$$$$spef.spef HANDOFF_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc \
	      HANDOFF_LATENCY=$(FLOW_HANDOFF)/$(1)/latency_$$$${mode}_$$$$corner.txt \
	      $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/handoff_latency.tcl ) \
	      > $(FLOW_HANDOFF)/$(1)/latency_$$$${mode}_$$$$corner.log 2>&1 || { tail -3 $(FLOW_HANDOFF)/$(1)/latency_$$$${mode}_$$$$corner.log; exit 1; }; \
	  done; \
	  python3 scripts/handoff_sdc.py constraints/$(1)_$$$$mode.sdc $(FLOW_HANDOFF)/$(1)/latency_$$$${mode}_slow.txt \
	    $(FLOW_HANDOFF)/$(1)/latency_$$$${mode}_fast.txt $(FLOW_HANDOFF)/$(1)/$(1)_$$$$mode.sdc || exit 1; \
	done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_handoff_sdc,$(level))))
