# Forward latency on the final netlists of every level, simulated in Poppy

latency_final = build/flow/$(1)/results/asap7/$(1)/base/6_final.v
LATENCY_TOP ?= $(call latency_final,azulene_cce)
LATENCY_SCHED ?= $(call latency_final,cce_sched)
LATENCY_SLICE ?= $(call latency_final,cce_slice)
LATENCY_OUT ?= build/latency
LATENCY_LIMITS ?= signoff/azulene_cce.limits.toml
LATENCY_THREADS ?= 4
LATENCY_TIMEOUT ?= 900
LATENCY_CELLS ?= $(CHECKS_CELLS)
LATENCY_MACROS ?= $(wildcard tb/models/fakeram*.sv)
LATENCY_SIMULATOR ?= poppy sim -nospecify --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) --seed 1
LATENCY_RUN := +test=latency +seed=1

# bench top, then its files
latency_bench = $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(b["top"], *b["files"])')
latency_netlists = $(addprefix $(LATENCY_OUT)/,azulene_cce.v cce_sched.v cce_slice.v)

.PHONY: latency-netlist latency-netlist-cases

# The run is four-state from an unknown start, as in the four-state check. Poppy ends with 0
# when the bench prints BENCH FAIL, so the verdict is read from the log.
latency-netlist: $(LATENCY_CELLS)
	@test -n "$(LATENCY_CELLS)" || { echo "FAIL no cell models, set LATENCY_CELLS or include tools/checks.mk"; exit 1; }
	@mkdir -p $(LATENCY_OUT)
	@rm -f $(latency_netlists) $(LATENCY_OUT)/latency.log

	@python3 scripts/filter_netlist.py $(LATENCY_TOP) $(LATENCY_OUT)/azulene_cce.v --module azulene_cce
	@python3 scripts/filter_netlist.py $(LATENCY_SCHED) $(LATENCY_OUT)/cce_sched.v --module cce_sched
	@python3 scripts/filter_netlist.py $(LATENCY_SLICE) $(LATENCY_OUT)/cce_slice.v --module cce_slice

	@bench="$(latency_bench)"; set -- $$bench; top=$$1; shift; start=$$(date +%s); \
	timeout $(LATENCY_TIMEOUT) $(LATENCY_SIMULATOR) --top $$top rtl/cce_pkg.sv $(LATENCY_MACROS) $(LATENCY_CELLS) \
	  $(latency_netlists) "$$@" $(LATENCY_RUN) > $(LATENCY_OUT)/latency.log 2>&1; status=$$?; \
	echo "simulation ended with $$status after $$(( $$(date +%s) - start )) s, log in $(LATENCY_OUT)/latency.log"; \
	python3 scripts/check_latency_log.py $(LATENCY_OUT)/latency.log --status $$status --limits $(LATENCY_LIMITS)

latency-netlist-cases:
	bash tests/cases/latency/run.sh
