# CI checks on the placed main partition: constraints, macros and supply, then equivalence with the RTL

CI_LEVEL := cce_slice
CI_THREADS := 4
CI_BUILD := $(CURDIR)/build/ci_checks

.PHONY: ci-place-checks ci-equiv

# placement checks
# The functional constraints are read as sign-off reads them, with scan_en held at 0.
CI_PLACE_DB ?= $($(CI_LEVEL)_RESULTS)/3_place.odb
CI_PLACE_SDC ?= $(call flow_sdc,$(CI_LEVEL))

ci-place-checks: place-$(CI_LEVEL)
	mkdir -p $(CI_BUILD)
	$(call flow_session,$(CI_LEVEL)) PLACE_CHECK_DB=$(abspath $(CI_PLACE_DB)) PLACE_CHECK_SDC=$(abspath $(CI_PLACE_SDC)) \
	  env -u TIME_SCAN_PATHS $(FLOW_ROUTER) -exit -no_init -threads $(CI_THREADS) $(FLOW_COMMON)/place_checks.tcl \
	  > $(CI_BUILD)/place_checks.log 2>&1; status=$$?; \
	grep -m 20 '^fault: ' $(CI_BUILD)/place_checks.log; \
	sed -n '/^== place checks/,$$p' $(CI_BUILD)/place_checks.log; \
	if [ $$status -ne 0 ] || ! grep -q '^place checks passed$$' $(CI_BUILD)/place_checks.log; then \
	  echo "place checks of $(CI_LEVEL) failed (exit $$status), see $(CI_BUILD)/place_checks.log"; exit 1; fi

# equivalence
# eqcheck refuses a path through a symbolic link, and build/ is one, so the folder is resolved.
CI_EQUIV_DB ?= $($(CI_LEVEL)_RESULTS)/3_place.odb
CI_EQUIV_DIR := $(shell readlink -f $(CURDIR)/build)/ci_checks/equiv
CI_EQUIV_BUDGET := 420
CI_SCAN_OUTPUTS := scan_out

ci-equiv: place-$(CI_LEVEL)
	rm -rf $(CI_EQUIV_DIR)
	mkdir -p $(CI_EQUIV_DIR)/in
	$(call flow_session,$(CI_LEVEL)) EQUIV_DB=$(abspath $(CI_EQUIV_DB)) EQUIV_SCAN_OUTPUTS="$(CI_SCAN_OUTPUTS)" \
	  EQUIV_NETLIST=$(CI_EQUIV_DIR)/in/$(CI_LEVEL).v EQUIV_COPY=$(CI_EQUIV_DIR)/in/$(CI_LEVEL)_noscan.v \
	  $(FLOW_ROUTER) -exit -no_init -threads $(CI_THREADS) $(CURDIR)/tools/equiv/write_netlist.tcl \
	  > $(CI_EQUIV_DIR)/write_netlist.log 2>&1 || { tail -5 $(CI_EQUIV_DIR)/write_netlist.log; exit 1; }
	$(call flow_session,$(CI_LEVEL)) EQUIV_RTL="$(call flow_rtl,$(CI_LEVEL))" EQUIV_CANDIDATE=in/$(CI_LEVEL)_noscan.v \
	  EQUIV_SCAN_OUTPUTS="$(CI_SCAN_OUTPUTS)" EQUIV_CLOCKS=clk EQUIV_HOLD_LOW=scan_en EQUIV_BUDGET=$(CI_EQUIV_BUDGET) \
	  EQUIV_THREADS=$(CI_THREADS) $(CURDIR)/tools/equiv/prove.sh $(CI_EQUIV_DIR)
