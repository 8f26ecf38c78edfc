# Azulene-CCE build, checks and sign-off

SHELL := /bin/bash
LEVELS := cce_slice cce_sched azulene_cce
PARTITIONS := cce_slice cce_sched
CI_OUT := build/ci
SIGNOFF_CORES ?= 4

.PHONY: all ci ci-function ci-mutants ci-floorplan-cases ci-early ci-floorplan check-cases model signoff clean

all: ci

-include tools/tools.mk
-include tools/ci.mk
-include tools/checks.mk
-include tools/latency.mk
-include protocol/model.mk
-include tools/flat_timing.mk

# Continuous integration: function checks per level, coverage and mutants, the main partition
# through placement with its checks and equivalence, early sign-off of every level and the
# floorplan targets. The parts run side by side, the longest (mutants) first.
CI_JOBS := 4
CI_PARTS := ci-mutants $(foreach level,$(LEVELS),ci-function-$(level)) ci-place-checks ci-equiv \
  $(foreach level,$(LEVELS),ci-early-$(level)) ci-floorplan ci-floorplan-cases

ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

ci-function: $(foreach level,$(LEVELS),ci-function-$(level))

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench -j 3 --out $(CI_OUT)/$*-function

ci-mutants:
	signoff run signoff/azulene_cce.toml --only coverage,mutants -j 6 --out $(CI_OUT)/azulene_cce-mutants

ci-floorplan-cases:
	bash tests/cases/floorplan/run.sh

# The failing cases of the project's other checks, run by make signoff beside the checks
check-cases:
	bash tests/cases/bus_plan/run.sh
	$(MAKE) --no-print-directory flat-timing-cases
	$(MAKE) --no-print-directory latency-netlist-cases

# Early sign-off reads the placed partitions and the top's synthesized netlist,
# which needs the partitions' views.
ci-early: ci-early-cce_slice ci-early-cce_sched ci-early-azulene_cce

ci-early-cce_slice ci-early-cce_sched: ci-early-%: place-%
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(CI_OUT)/$*-early \
	  --early build/flow/$*/results/asap7/$*/base/3_place.def

ci-early-azulene_cce: abstract-cce_slice abstract-cce_sched synth-azulene_cce
	signoff run signoff/azulene_cce.toml -j $(SIGNOFF_CORES) --out $(CI_OUT)/azulene_cce-early \
	  --early build/flow/azulene_cce/synth/azulene_cce.v

ci-floorplan: place-cce_slice place-cce_sched
	python3 scripts/check_floorplan.py cce_slice build/flow/cce_slice/results/asap7/cce_slice/base/3_place.def
	python3 scripts/check_floorplan.py cce_sched build/flow/cce_sched/results/asap7/cce_sched/base/3_place.def

# Threshold mix of every placed level (the final layouts in make signoff)
VT_STAGE ?= 3_place
vt-share:
	@for level in $(LEVELS); do \
	  python3 scripts/check_vt_share.py build/flow/$$level/results/asap7/$$level/base/$(VT_STAGE).def || exit 1; \
	done
	bash tests/cases/vt_share/run.sh

# Sign-off of every level from a clean checkout, outside CI: the flow to GDS, the hand-off views,
# the sign-off command on each level (partitions first, since the top's run reads their verdicts)
# and the project's own checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_CHECKS := check-cases flat-timing bus-plan floorplan-checks vt-share four-state four-state-traffic latency-netlist \
  hold-classes port-spread cell-counts power-classes

.PHONY: signoff signoff-runs signoff-checks handoff power-classes
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks VT_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: at least one level or check failed"; fi; exit $$status

# The partitions are signed off side by side, and the top after them, since it reads their runs
# and then has the machine to itself. RECORD=1 has each run write its main figures to
# runs/signoff.csv, to be committed, and the record check then has nothing to compare. RELEASE=1
# applies the release bars, under which an open item fails and the figures must match the record.
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_FLAGS := $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
signoff-runs:
	@status=0; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	    > $(SIGNOFF_OUT)-$$level.log 2>&1 & \
	done; \
	for level in $(PARTITIONS); do wait -n || status=1; done; \
	for level in $(PARTITIONS); do grep -E '^(PASS|FAIL|OPEN|ERROR|SIGNOFF|N/A) ' $(SIGNOFF_OUT)-$$level.log; done; \
	signoff run signoff/azulene_cce.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/azulene_cce || status=1; \
	exit $$status

signoff-checks: $(SIGNOFF_CHECKS)

# Hand-off views of each level: GDS, LEF, Liberty for each corner, netlist, parasitics for each
# corner as sign-off extracts them, and the constraints of both modes with their port delays as
# numbers relative to the clock.
HANDOFF := build/handoff
handoff: $(foreach level,$(LEVELS),finish-$(level) abstract-$(level))
	@for level in $(LEVELS); do \
	  results=build/flow/$$level/results/asap7/$$level/base; views=build/flow/$$level/abstract; \
	  mkdir -p $(HANDOFF)/$$level && \
	  signoff run signoff/$$level.toml --only parasitics -j $(SIGNOFF_CORES) --out $(HANDOFF)/$$level-parasitics > /dev/null && \
	  for corner in SS TT FF; do cp $(HANDOFF)/$$level-parasitics/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; done && \
	  cp $$results/6_final.gds $$results/6_final.v $(HANDOFF)/$$level/ && \
	  cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_typical.lib $$views/$${level}_fast.lib \
	    $(HANDOFF)/$$level/ || exit 1; \
	  $(MAKE) --no-print-directory handoff-sdc-$$level || exit 1; \
	  rm -f $(HANDOFF)/$$level/latency_*; \
	  echo "$(HANDOFF)/$$level: $$(ls $(HANDOFF)/$$level | tr '\n' ' ')"; \
	done

# Floorplan, pin, scan and utilization targets on the placed layouts, where the specification
# sets them. The routed layers are held by the bus plan check, and the routed chains by the scan
# shift simulation.
floorplan-checks:
	@status=0; for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py $$level build/flow/$$level/results/asap7/$$level/base/3_place.def || status=1; \
	done; exit $$status

# Power of each level's cells by kind (logic, hold buffers, clock cells) from its sign-off power run
power-classes:
	python3 scripts/power_classes.py $(foreach level,$(LEVELS),$(level)=$(SIGNOFF_OUT)/$(level)/power/instances.tsv)

# Bus plan against the routed layouts of every level
bus-plan:
	python3 scripts/check_bus_plan.py
