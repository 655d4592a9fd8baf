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

# Release 1.1's final netlists, which the ECO's start must reproduce bit for bit (record
# prx_signoff_8)
RELEASE_1_1_NETLISTS := \
  759970b9c6a4924e61fd9d4df0bc2795149ef158cf1d559baad9373456c254a4:$(CH_BUILD)/6_final.v \
  a3dc68643f8d32172bfb17ab45ccd090752bf63381f499ded99e396ffa85bf6c:$(TOP_BUILD)/6_final.v

.PHONY: release-1.1-netlists
release-1.1-netlists:
	@status=0; for entry in $(RELEASE_1_1_NETLISTS); do \
	  file=$${entry#*:}; expected=$${entry%%:*}; \
	  actual=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$actual" = "$$expected" ]; then echo "PASS $$file: release 1.1's netlist"; \
	  else echo "FAIL $$file: sha256 $${actual:-missing}, release 1.1's is $$expected"; status=1; fi; \
	done; exit $$status

# The runs that release 1.2 adds, on release 1.1's RTL and model, where each must fail. The run of
# release 1.1's negated taps checks too that they still lock with line_invert 0, which release 1.1
# passes, so that part must fail on a copy of the patched RTL whose line_invert resets to 1.
ECO_NEW_POLARITY_RUNS := '+test=invert_bit +pattern=31' '+test=invert_bit +pattern=31 +spread' \
  '+test=invert_bit +pattern=13' '+test=invert_bit +pattern=13 +spread' '+test=invert_change +spread' \
  '+test=invert_idle' '+test=negated_taps' '+test=near_zero'
ECO_REGRESSION_POLARITY_RUNS := '+test=negated_taps'
ECO_NEW_STRIP_RUNS := '+test=invert_reset_sweep'
ECO_BENCH_TEST := $(ECO_VERIFY)/bench_test
ECO_RELEASE_POLARITY_SIM = $(SIM) $(call eco_design_files,designs/prx_channel.json) $(ECO_POLARITY_FILES) \
  $(call sim_top,$(POLARITY_BENCH))
ECO_RELEASE_STRIP_SIM = $(SIM) $(call eco_design_files,design.json) $(ECO_STRIP_FILES) $(call sim_top,$(STRIP_BENCH))
ECO_RESET_ONE_SIM = $(subst $(ECO_SRC)/rtl/prx_cfg_regs.sv,$(ECO_BENCH_TEST)/prx_cfg_regs.sv,$(ECO_POLARITY_RTL_SIM))

eco-bench-test: $(ECO_SRC)/applied
	@rm -rf $(ECO_BENCH_TEST) && mkdir -p $(ECO_BENCH_TEST)
	@python3 -c 'import sys, tomllib; \
	  runs = {bench["top"]: bench["plusargs"] for name in ("prx_channel_eco", "prx_top_eco") \
	    for bench in tomllib.load(open(f"signoff/{name}.toml", "rb"))["extra_bench"]}; \
	  missing = [run for run in sys.argv[2:] if run not in runs[sys.argv[1]]]; \
	  sys.exit(f"eco-bench-test: not runs of the configuration: {missing}" if missing else 0)' \
	  $(POLARITY_BENCH) $(ECO_NEW_POLARITY_RUNS) $(ECO_REGRESSION_POLARITY_RUNS)
	@python3 -c 'import sys, tomllib; \
	  runs = [bench for bench in tomllib.load(open("signoff/prx_top_eco.toml", "rb"))["extra_bench"] if bench["top"] == sys.argv[1]][0]["plusargs"]; \
	  missing = [run for run in sys.argv[2:] if run not in runs]; \
	  sys.exit(f"eco-bench-test: not runs of the configuration: {missing}" if missing else 0)' \
	  $(STRIP_BENCH) $(ECO_NEW_STRIP_RUNS)
	sed "s/line_invert <= 1'b0;/line_invert <= 1'b1;/" $(ECO_SRC)/rtl/prx_cfg_regs.sv > $(ECO_BENCH_TEST)/prx_cfg_regs.sv
	! cmp -s $(ECO_SRC)/rtl/prx_cfg_regs.sv $(ECO_BENCH_TEST)/prx_cfg_regs.sv
	@test -n "$(filter $(ECO_BENCH_TEST)/prx_cfg_regs.sv,$(ECO_RESET_ONE_SIM))" || { echo "$@: the runs do not read the copy"; exit 1; }
	@passed=0; failed=0; \
	$(call polarity_runs,$(ECO_BENCH_TEST)/release_1_1,$(ECO_RELEASE_POLARITY_SIM),$(ECO_NEW_POLARITY_RUNS),fail); \
	$(call polarity_runs,$(ECO_BENCH_TEST)/reset_one,$(ECO_RESET_ONE_SIM),$(ECO_REGRESSION_POLARITY_RUNS),fail); \
	$(call strip_runs,$(ECO_BENCH_TEST)/release_1_1_strip,$(ECO_RELEASE_STRIP_SIM),$(ECO_NEW_STRIP_RUNS),fail); \
	$(polarity_total)
