# Release 1.2's benches: the polarity and strip benches of the patched copy, on the patched RTL,
# on the ECO's final netlist, and on release 1.1's RTL, where each new run must fail

ECO_VERIFY := $(ECO_BUILD)/verify

# Bench files and runs as the ECO's sign-off configurations list them, each run shell-quoted
# $(call eco_bench_field,CONFIGURATION,BENCH,FIELD)
eco_bench_field = $(shell python3 -c 'import shlex, sys, tomllib; \
  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
  bench = [entry for entry in benches if entry["top"] == sys.argv[2]]; \
  print(" ".join(shlex.quote(word) for word in bench[0][sys.argv[3]]) if bench else "")' $(1) $(2) $(3))
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ECO_POLARITY_FILES = $(call eco_bench_field,signoff/prx_channel_eco.toml,$(POLARITY_BENCH),files)
ECO_POLARITY_RUNS = $(call eco_bench_field,signoff/prx_channel_eco.toml,$(POLARITY_BENCH),plusargs)
ECO_POLARITY_RTL = $(call eco_design_files,designs/prx_channel_eco.json)
ECO_STRIP_FILES = $(call eco_bench_field,signoff/prx_top_eco.toml,$(STRIP_BENCH),files)
ECO_STRIP_RUNS = $(call eco_bench_field,signoff/prx_top_eco.toml,$(STRIP_BENCH),plusargs)
ECO_STRIP_RTL = $(call eco_design_files,designs/prx_top_eco.json)

ECO_CH_FINAL_NETLIST ?= $(ECO_CH_BUILD)/6_final.v
ECO_TOP_FINAL_NETLIST ?= $(TOP_BUILD)/6_final.v

ECO_POLARITY_RTL_SIM = $(SIM) $(ECO_POLARITY_RTL) $(ECO_POLARITY_FILES) $(call sim_top,$(POLARITY_BENCH))
ECO_POLARITY_NETLIST_SIM = $(SIM) $(ECO_POLARITY_FILES) $(call sim_top,$(POLARITY_BENCH)) $(SIM_NETLIST) \
  $(ECO_CH_FINAL_NETLIST) $(CELL_MODELS)
ECO_STRIP_RTL_SIM = $(SIM) $(ECO_STRIP_RTL) $(ECO_STRIP_FILES) $(call sim_top,$(STRIP_BENCH))
ECO_STRIP_NETLIST_SIM = $(SIM) $(ECO_STRIP_FILES) $(call sim_top,$(STRIP_BENCH)) $(SIM_NETLIST) \
  $(ECO_TOP_FINAL_NETLIST) $(ECO_CH_FINAL_NETLIST) $(CELL_MODELS)

# A configuration that lists no such bench leaves no runs, which must fail
eco_need_runs = test -n "$(strip $(1))" || { echo "$@: no runs of $(2)"; exit 1; }

.PHONY: eco-polarity-sim-rtl eco-polarity-sim eco-strip-sim-rtl eco-strip-sim eco-bench-test

eco-polarity-sim-rtl: $(ECO_SRC)/applied
	@$(call eco_need_runs,$(ECO_POLARITY_RUNS),$(POLARITY_BENCH))
	@passed=0; failed=0; \
	$(call polarity_runs,$(ECO_VERIFY)/polarity/rtl,$(ECO_POLARITY_RTL_SIM),$(ECO_POLARITY_RUNS),pass); \
	$(polarity_total)

eco-polarity-sim: $(ECO_SRC)/applied $(CELL_MODELS)
	@$(call eco_need_runs,$(ECO_POLARITY_RUNS),$(POLARITY_BENCH))
	@test -s $(ECO_CH_FINAL_NETLIST) || { echo "$@: no netlist $(ECO_CH_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(ECO_VERIFY)/polarity && sha256sum $(ECO_CH_FINAL_NETLIST) | tee $(ECO_VERIFY)/polarity/netlist.sha256
	@passed=0; failed=0; \
	$(call polarity_runs,$(ECO_VERIFY)/polarity/netlist,$(ECO_POLARITY_NETLIST_SIM),$(ECO_POLARITY_RUNS),pass); \
	$(polarity_total)

eco-strip-sim-rtl: $(ECO_SRC)/applied
	@$(call eco_need_runs,$(ECO_STRIP_RUNS),$(STRIP_BENCH))
	@passed=0; failed=0; \
	$(call strip_runs,$(ECO_VERIFY)/strip/rtl,$(ECO_STRIP_RTL_SIM),$(ECO_STRIP_RUNS),pass); \
	$(strip_total)

eco-strip-sim: $(ECO_SRC)/applied $(CELL_MODELS)
	@$(call eco_need_runs,$(ECO_STRIP_RUNS),$(STRIP_BENCH))
	@for netlist in $(ECO_TOP_FINAL_NETLIST) $(ECO_CH_FINAL_NETLIST); do \
	  test -s $$netlist || { echo "$@: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(ECO_VERIFY)/strip && sha256sum $(ECO_TOP_FINAL_NETLIST) $(ECO_CH_FINAL_NETLIST) | tee $(ECO_VERIFY)/strip/netlists.sha256
	@passed=0; failed=0; \
	$(call strip_runs,$(ECO_VERIFY)/strip/netlist,$(ECO_STRIP_NETLIST_SIM),$(ECO_STRIP_RUNS),pass); \
	$(strip_total)

# Checks of the ECO's final netlists. The top's netlist is release 1.1's, with the ECO's partition.
ECO_CH_CHAIN_REPORT ?= $(ECO_CH_REPORTS)/eco_scan_chains.rpt
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_NETLISTS := CH_FINAL_NETLIST=$(ECO_CH_FINAL_NETLIST) TOP_FINAL_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
  CH_CHAIN_REPORT=$(ECO_CH_CHAIN_REPORT) BIST_CHANNEL_NETLIST=$(ECO_CH_FINAL_NETLIST) VERIFY=$(ECO_VERIFY)

.PHONY: eco-equiv eco-equiv-test eco-channel-xcheck eco-top-xcheck eco-scan-sim eco-bist-sim

# Equivalence of the ECO's partition netlist with the patched RTL, guided by the patched copy's
# synthesis stages
eco-equiv: $(ECO_SRC)/applied
	@$(call equiv_check,prx_channel,prx_channel,$(ECO_CH_FINAL_NETLIST),$(ECO_CHANNEL_RTL),$(CH_EQUIV_LIBS),clk,\
	  $(ECO_CH_REPORTS)/synth/stages,$(ECO_VERIFY)/equiv/prx_channel,$(call equiv_parameter,$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS))))

# The check must fail on release 1.1's RTL, which lacks the line polarity bit
eco-equiv-test: $(ECO_SRC)/applied
	@! $(call equiv_check,prx_channel,prx_channel,$(ECO_CH_FINAL_NETLIST),$(CHANNEL_RTL),$(CH_EQUIV_LIBS),clk,\
	  $(CH_REPORTS)/synth/stages,$(ECO_VERIFY)/equiv/test,$(call equiv_parameter,$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS)))) \
	  || { echo "eco-equiv-test: the ECO's netlist passed against release 1.1's RTL"; exit 1; }
	@echo "eco-equiv-test: the ECO's netlist fails against release 1.1's RTL, as it must"

eco-channel-xcheck: $(ECO_SRC)/applied $(CELL_MODELS)
	@$(XCHECK) --work $(ECO_VERIFY)/xcheck/prx_channel \
	  $(call xcheck_items,prx_channel RTL,$(CH_XCHECK_BENCH) $(ECO_CHANNEL_RTL) $(BENCH_MODELS) $(call sim_include,$(ECO_SRC)/rtl),prx_channel,x 1 0 random:1 random:2 random:3) \
	  $(call xcheck_items,prx_channel netlist,$(CH_XCHECK_BENCH) $(SIM_NETLIST) $(ECO_CH_FINAL_NETLIST) $(CELL_MODELS) $(BENCH_MODELS),prx_channel,x 1 0 random:1 random:2 random:3)

eco-top-xcheck: $(ECO_SRC)/applied $(CELL_MODELS)
	@$(XCHECK) --work $(ECO_VERIFY)/xcheck/prx_top \
	  $(call xcheck_items,prx_top RTL,$(TOP_XCHECK_BENCH) $(sort $(ECO_CHANNEL_RTL) $(ECO_TOP_RTL)) $(BENCH_MODELS) $(RTL_CELL_MODELS) $(call sim_include,$(ECO_SRC)/rtl),prx_top,x 1 0 random:1 random:2) \
	  $(call xcheck_items,prx_top netlists,$(TOP_XCHECK_BENCH) $(SIM_NETLIST) $(ECO_TOP_FINAL_NETLIST) $(ECO_CH_FINAL_NETLIST) $(CELL_MODELS) $(BENCH_MODELS),prx_top,x 1 0 random:1)

# Scan shift through every chain of both levels, with the ECO's chain description
eco-scan-sim:
	@$(MAKE) --no-print-directory channel-scan-sim top-scan-sim $(ECO_NETLISTS)

# Memory BIST, test access and the 36-chain shift on the final netlists
eco-bist-sim:
	@$(MAKE) --no-print-directory top-bist-sim $(ECO_NETLISTS)
