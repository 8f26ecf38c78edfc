# Reset and scan simulations in Poppy, with the scan netlists written by laypnr

CHECKS_THREADS := 3
CHECKS_BUILD := $(CURDIR)/build/own_checks
CHECKS_TIMEOUT := 900
CHECKS_SIM = timeout $(CHECKS_TIMEOUT) poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1

.PHONY: four-state four-state-rtl four-state-traffic scan-shift

# kit cell models
# The kit models only the RVT cells, and the other thresholds behave the same, so the
# LVT and SLVT models are copies under their own names.
CHECKS_KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECKS_CELLS := $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_MACROS = $(wildcard $(CURDIR)/tb/models/fakeram*.sv)

$(CHECKS_CELLS): $(CHECKS_KIT_CELLS) tools/checks.mk
	@test -n "$(CHECKS_KIT_CELLS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for threshold in R L SL; do \
	  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $(CHECKS_KIT_CELLS) || exit 1; \
	done > $@.new
	mv $@.new $@

# four-state reset simulation
# The RTL run takes design.json's files with the bench models. A netlist run replaces the
# level's own RTL with the netlist that synth-LEVEL left, and the top's run is all netlists.
FOUR_STATE_BENCH := tests/four_state/azulene_cce_reset_tb.sv
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  $(wildcard tb/models/*.sv)
four_state_netlist = $(FLOW_BUILD)/$(1)/synth/$(1).v
four_state_files.cce_slice = $(filter-out rtl/slice/% %/ICGx1_ASAP7_75t_R.sv,$(FOUR_STATE_RTL)) $(CHECKS_CELLS) \
  $(call four_state_netlist,cce_slice)
four_state_files.cce_sched = $(filter-out rtl/sched/% %/ICGx1_ASAP7_75t_R.sv,$(FOUR_STATE_RTL)) $(CHECKS_CELLS) \
  $(call four_state_netlist,cce_sched)
four_state_files.azulene_cce = rtl/cce_pkg.sv $(CHECKS_MACROS) $(CHECKS_CELLS) \
  $(foreach level,$(FLOW_LEVELS),$(call four_state_netlist,$(level)))

# $(1) run name, $(2) files
define four_state_run
	mkdir -p $(CHECKS_BUILD)/four_state
	@$(CHECKS_SIM) --top azulene_cce_reset_tb $(2) $(FOUR_STATE_BENCH) \
	  > $(CHECKS_BUILD)/four_state/$(1).log 2>&1; status=$$?; \
	grep -v ': warning: ' $(CHECKS_BUILD)/four_state/$(1).log | tail -12; \
	if [ $$status -ne 0 ] || ! grep -q '^four-state check passed$$' $(CHECKS_BUILD)/four_state/$(1).log; then \
	  echo "four-state $(1) failed (exit $$status), see $(CHECKS_BUILD)/four_state/$(1).log"; exit 1; fi
endef

four-state: four-state-rtl $(foreach level,$(FLOW_LEVELS),four-state-$(level))

four-state-rtl:
	$(call four_state_run,rtl,$(FOUR_STATE_RTL))

define four_state_level
.PHONY: four-state-$(1)
four-state-$(1): $$(four_state_files.$(1)) $(FOUR_STATE_BENCH)
	$$(call four_state_run,$(1),$$(four_state_files.$(1)))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call four_state_level,$(level))))

# four-state traffic simulation
# Bench runs of the RTL in four states, from an unknown start. Poppy ends with 0 when the bench
# prints BENCH FAIL, so every log must also end its run with BENCH PASS. head_storm and paid_level
# are left out: a forward that is cut short is sent in full from bank rows that were never
# written, and the bench cannot check the inverted CRC of an unknown payload.
FOUR_STATE_TRAFFIC_RUNS := parse workload registers contexts latency credits resets
four_state_traffic.parse := +test=parse +seed=3 +then=counters
four_state_traffic.workload := +test=workload +seed=1
four_state_traffic.registers := +test=registers +seed=10
four_state_traffic.contexts := +test=contexts +seed=5
four_state_traffic.latency := +test=latency +seed=1 +then=slot_fill
four_state_traffic.credits := +test=credits +seed=6 +then=stall
four_state_traffic.resets := +test=resets +seed=8 +then=other_level
FOUR_STATE_TRAFFIC_BENCH = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(b["top"], *b["files"])')

four-state-traffic: $(foreach run,$(FOUR_STATE_TRAFFIC_RUNS),four-state-traffic-$(run))

define four_state_traffic_run
.PHONY: four-state-traffic-$(1)
four-state-traffic-$(1):
	@mkdir -p $(CHECKS_BUILD)/four_state_traffic
	@bench="$$(FOUR_STATE_TRAFFIC_BENCH)"; set -- $$$$bench; top=$$$$1; shift; \
	log=$(CHECKS_BUILD)/four_state_traffic/$(1).log; \
	$$(CHECKS_SIM) --top $$$$top $$(FOUR_STATE_RTL) "$$$$@" $$(four_state_traffic.$(1)) > $$$$log 2>&1; status=$$$$?; \
	grep -E '^(run |BENCH )' $$$$log | tail -10; \
	if [ $$$$status -ne 0 ] || grep -q '^BENCH FAIL' $$$$log || ! grep -q '^BENCH PASS$$$$' $$$$log; then \
	  echo "four-state traffic $(1) failed (exit $$$$status), see $$$$log"; exit 1; fi
endef

$(foreach run,$(FOUR_STATE_TRAFFIC_RUNS),$(eval $(call four_state_traffic_run,$(run))))

# scan shift simulation
# The netlist is written from the placed database (SCAN_STAGE, the final one in make signoff),
# with the chains as stitched. The top's
# chains 0 to 9 run through the partitions, so its run also takes their placed netlists.
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_STAGE ?= 3_place
scan_partitions.azulene_cce = $(FLOW_PARTITIONS)

define scan_level
.PHONY: scan-shift-$(1)
SCAN_NETLIST.$(1) ?= $(CHECKS_BUILD)/scan/$(1)/$(1).v

$(CHECKS_BUILD)/scan/$(1)/$(1).v: $$($(1)_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	mkdir -p $$(@D)
	$$(call flow_session,$(1)) SCAN_DB=$$< SCAN_NETLIST=$$@.new \
	  $(FLOW_ROUTER) -exit -no_init -threads $(CHECKS_THREADS) $(CURDIR)/tests/scan/write_netlist.tcl \
	  > $$(@D)/write_netlist.log 2>&1 || { tail -5 $$(@D)/write_netlist.log; exit 1; }
	mv $$@.new $$@

scan-shift-$(1): $$(SCAN_NETLIST.$(1)) $$(foreach part,$$(scan_partitions.$(1)),$$(SCAN_NETLIST.$$(part))) \
  $(CHECKS_CELLS) $(SCAN_BENCH) tests/scan/scan_chains.py
	@python3 tests/scan/scan_chains.py $(1) $$(SCAN_NETLIST.$(1)) \
	  $$(foreach part,$$(scan_partitions.$(1)),$$(SCAN_NETLIST.$$(part))) --cells $(CHECKS_CELLS) $$(CHECKS_MACROS) \
	  --dut $(CHECKS_BUILD)/scan/$(1)/scan_dut.svh --table $(CHECKS_BUILD)/scan/$(1)/scan_table.svh \
	  > $(CHECKS_BUILD)/scan/$(1)/chains.txt; traced=$$$$?; \
	cat $(CHECKS_BUILD)/scan/$(1)/chains.txt; \
	if [ $$$$traced -gt 1 ]; then echo "scan chains of $(1) could not be traced"; exit 1; fi; \
	$$(CHECKS_SIM) --top scan_shift_tb -I$(CHECKS_BUILD)/scan/$(1) $(SCAN_BENCH) $$(SCAN_NETLIST.$(1)) \
	  $$(foreach part,$$(scan_partitions.$(1)),$$(SCAN_NETLIST.$$(part))) $(CHECKS_CELLS) $$(CHECKS_MACROS) \
	  > $(CHECKS_BUILD)/scan/$(1)/shift.log 2>&1; status=$$$$?; \
	grep -v ': warning: ' $(CHECKS_BUILD)/scan/$(1)/shift.log | tail -24; \
	if [ $$$$status -ne 0 ] || ! grep -q '^scan shift done' $(CHECKS_BUILD)/scan/$(1)/shift.log; then \
	  echo "scan shift of $(1) failed (exit $$$$status), see $(CHECKS_BUILD)/scan/$(1)/shift.log"; exit 1; fi; \
	if [ $$$$traced -ne 0 ]; then echo "scan chains of $(1) are broken, see chains.txt"; exit 1; fi
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call scan_level,$(level))))

scan-shift: $(foreach level,$(FLOW_LEVELS),scan-shift-$(level))

# Hold buffer chains of each level's final layout by class, with the hold that their paths need at
# FF without them, on the sign-off parasitics (HOLD_SPEF_DIR) in the functional mode.
HOLD_OUT ?= $(CURDIR)/build/hold_classes
HOLD_SPEF_DIR ?= $(CURDIR)/build/signoff
.PHONY: hold-classes
define hold_level
.PHONY: hold-classes-$(1)
hold-classes-$(1):
	mkdir -p $(HOLD_OUT)
	$$(call flow_session,$(1)) HOLD_DB=$$($(1)_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_SPEF_DIR)/$(1)/parasitics/FF.spef \
	  HOLD_SDC=$(CURDIR)/constraints/$(1)_func.sdc HOLD_LIBERTY="$$$$FAST_LIB_FILES" HOLD_REPORT=$(HOLD_OUT)/$(1).csv \
	  HOLD_ECO_MARGIN=$$$${ECO_HOLD_MARGIN:-$(FLOW_ECO_HOLD_MARGIN)} \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/hold_classes.tcl \
	  > $(HOLD_OUT)/$(1).log 2>&1 || { tail -5 $(HOLD_OUT)/$(1).log; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call hold_level,$(level))))

hold-classes: $(foreach level,$(FLOW_LEVELS),hold-classes-$(level))
	python3 scripts/hold_classes.py $(foreach level,$(FLOW_LEVELS),$(HOLD_OUT)/$(level).csv) --rst $(HOLD_OUT)/hold_classes.rst \
	  --brief $(HOLD_OUT)/hold_classes_brief.rst

# Cell counts of each level's final layout: logic, hold buffers and clock cells apart, with taps
.PHONY: cell-counts
cell-counts:
	mkdir -p build/cell_counts
	@for level in $(FLOW_LEVELS); do \
	  COUNT_DB=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb COUNT_REPORT=build/cell_counts/$$level.txt \
	    $(FLOW_ROUTER) -exit -no_init $(FLOW_COMMON)/cell_counts.tcl > build/cell_counts/$$level.log 2>&1 \
	    || { tail -3 build/cell_counts/$$level.log; exit 1; }; \
	  cat build/cell_counts/$$level.txt; \
	done

# Clock arrival of each level's port registers at SS, on the sign-off parasitics: their mean and
# the farthest register from it, and the partitions' clock pins at the top
PORT_SPREAD_OUT ?= $(CURDIR)/build/port_spread
.PHONY: port-spread
define spread_level
.PHONY: port-spread-$(1)
port-spread-$(1):
	mkdir -p $(PORT_SPREAD_OUT)
	$$(call flow_session,$(1)) SPREAD_LIBERTY="$$$$SLOW_LIB_FILES" SPREAD_DB=$$($(1)_RESULTS)/6_final.odb \
	  SPREAD_SPEF=$(HOLD_SPEF_DIR)/$(1)/parasitics/SS.spef SPREAD_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
	  SPREAD_REPORT=$(PORT_SPREAD_OUT)/$(1).txt \
	  $(FLOW_ROUTER) -exit -no_init -threads $(FLOW_THREADS) $(FLOW_COMMON)/port_spread.tcl \
	  > $(PORT_SPREAD_OUT)/$(1).log 2>&1 || { tail -5 $(PORT_SPREAD_OUT)/$(1).log; exit 1; }
	cat $(PORT_SPREAD_OUT)/$(1).txt
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call spread_level,$(level))))

port-spread: $(foreach level,$(FLOW_LEVELS),port-spread-$(level))
