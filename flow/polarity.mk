# Polarity bench of the partition on the RTL, on its final netlist and on release 1.0's detector rule

POLARITY_WORK := $(VERIFY)/polarity
POLARITY_BENCH := prx_channel_polarity_tb
POLARITY_TIMEOUT := 600

# Bench files and runs as the partition's sign-off configuration lists them, each run shell-quoted,
# and the partition's clock period, which the sign-off command adds to every run
polarity_bench_field = $(shell python3 -c 'import shlex, sys, tomllib; \
  benches = tomllib.load(open("signoff/prx_channel.toml", "rb")).get("extra_bench", []); \
  bench = [entry for entry in benches if entry["top"] == sys.argv[1]]; \
  print(" ".join(shlex.quote(word) for word in bench[0][sys.argv[2]]) if bench else "")' $(POLARITY_BENCH) $(1))
POLARITY_FILES = $(call polarity_bench_field,files)
POLARITY_RUNS = $(call polarity_bench_field,plusargs)
POLARITY_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/prx_channel.json"))["clocks"][0]["period_ns"])')
POLARITY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/prx_channel.json"))["files"]))')

POLARITY_RTL_SIM = $(SIM) $(POLARITY_RTL) $(POLARITY_FILES) $(call sim_top,$(POLARITY_BENCH))
POLARITY_NETLIST_SIM = $(SIM) $(POLARITY_FILES) $(call sim_top,$(POLARITY_BENCH)) $(SIM_NETLIST) $(CH_FINAL_NETLIST) \
  $(CELL_MODELS)

# $(call polarity_runs,WORK,SIMULATOR WORDS,RUNS,EXPECT) runs the bench once for each run, as the strip
# bench's runs are judged: with EXPECT=pass a run passes when the simulator exits 0 and the last verdict
# is BENCH PASS with no BENCH FAIL before it, and with EXPECT=fail only when the simulator exits 0 and
# the bench printed BENCH FAIL, so that a crash, a time-out or a build failure never counts as caught.
define polarity_runs
rm -rf $(1); mkdir -p $(1); \
for run in $(3); do \
  label=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$$(echo "$$label" | tr -c 'A-Za-z0-9_.=\n' '_').log; \
  echo "$(2) $$run +period_ns=$(POLARITY_PERIOD_NS)" > $$log; \
  start=$$(date +%s.%N); \
  timeout $(POLARITY_TIMEOUT) $(2) $$run +period_ns=$(POLARITY_PERIOD_NS) >> $$log 2>&1; status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}'); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
  first_fail=$$(grep -m 1 '^BENCH FAIL' $$log); \
  summary=$$(grep -E ': .* cycles$$' $$log | tail -n 1); \
  if [ "$(4)" = fail ]; then \
    if [ $$status -eq 0 ] && [ -n "$$first_fail" ]; then \
      result=PASS; detail="bench failed as it must: $$first_fail"; \
    else \
      result=FAIL; detail="bench did not fail: $${verdict:-no verdict}, exit $$status, see $$log"; \
    fi; \
  elif [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first_fail" ]; then \
    result=PASS; detail=$$summary; \
  else \
    result=FAIL; detail="$${first_fail:-no verdict from the bench}, exit $$status, see $$log"; \
  fi; \
  listed=$$(grep -c "^channel-polarity/$$label " signoff/pending); \
  if [ "$(4)" = pass ] && [ $$listed -gt 0 ]; then \
    if [ $$result = FAIL ]; then result="FAIL, listed in signoff/pending"; listed_misses=$$((listed_misses + 1)); \
    else result="PASS, but listed in signoff/pending"; failed=$$((failed + 1)); fi; \
  elif [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  echo "$$label: $$result, $$detail ($$seconds s)"; \
done
endef
# A run that fails and is listed as channel-polarity/RUN in signoff/pending is a listed miss; a listed
# run that passes fails the target, since its row must go
polarity_total = echo "$$passed passed, $$failed failed, $${listed_misses:-0} listed misses"; [ $$failed -eq 0 ]

# A bench that the configuration no longer lists leaves no runs, which must fail
polarity_need_bench = test -n "$(POLARITY_FILES)" -a -n "$(POLARITY_RUNS)" || \
  { echo "$@: signoff/prx_channel.toml lists no $(POLARITY_BENCH)"; exit 1; }

.PHONY: channel-polarity-sim-rtl channel-polarity-sim channel-polarity-sim-test

channel-polarity-sim-rtl:
	@$(polarity_need_bench)
	@passed=0; failed=0; \
	$(call polarity_runs,$(POLARITY_WORK)/rtl,$(POLARITY_RTL_SIM),$(POLARITY_RUNS),pass); \
	$(polarity_total)

channel-polarity-sim: $(CELL_MODELS)
	@$(polarity_need_bench)
	@test -s $(CH_FINAL_NETLIST) || { echo "$@: no netlist $(CH_FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(POLARITY_WORK) && sha256sum $(CH_FINAL_NETLIST) | tee $(POLARITY_WORK)/netlist.sha256
	@passed=0; failed=0; \
	$(call polarity_runs,$(POLARITY_WORK)/netlist,$(POLARITY_NETLIST_SIM),$(POLARITY_RUNS),pass); \
	$(polarity_total)

# Release 1.0's detector rule, in which the detector tap adds half of tap 2 with the tap's own sign,
# patched into copies of the LMS and the reference model: every run whose inverted twin runs with
# negated taps must fail. The bench has no model, so only the LMS copy enters its runs, and the
# model's copy shows that the patch still applies whole.
POLARITY_TEST := $(POLARITY_WORK)/test
POLARITY_PATCH := tests/cases/release_1_0_detector_rule.patch
POLARITY_RULE_RUNS := +test=ssc_inverted\ +pattern=31 +test=ssc_inverted\ +pattern=13 +test=polarity_change \
  +test=polarity_change\ +spread +test=negated_taps
POLARITY_RELEASE_1_0_SIM = $(subst model/prx_channel_model.sv,$(POLARITY_TEST)/model/prx_channel_model.sv,\
  $(subst rtl/prx_lms.sv,$(POLARITY_TEST)/rtl/prx_lms.sv,$(POLARITY_RTL_SIM)))

channel-polarity-sim-test:
	@$(polarity_need_bench)
	@python3 -c 'import sys, tomllib; \
	  runs = [bench for bench in tomllib.load(open("signoff/prx_channel.toml", "rb"))["extra_bench"] if bench["top"] == sys.argv[1]][0]["plusargs"]; \
	  missing = [run for run in sys.argv[2:] if run not in runs]; \
	  sys.exit(f"$@: not runs of the configuration: {missing}" if missing else 0)' \
	  $(POLARITY_BENCH) $(POLARITY_RULE_RUNS)
	@rm -rf $(POLARITY_TEST) && mkdir -p $(POLARITY_TEST)/rtl $(POLARITY_TEST)/model
	cp rtl/prx_lms.sv $(POLARITY_TEST)/rtl/prx_lms.sv
	cp model/prx_channel_model.sv $(POLARITY_TEST)/model/prx_channel_model.sv
	patch --batch --forward -p1 -d $(POLARITY_TEST) < $(POLARITY_PATCH)
	! cmp -s rtl/prx_lms.sv $(POLARITY_TEST)/rtl/prx_lms.sv
	! cmp -s model/prx_channel_model.sv $(POLARITY_TEST)/model/prx_channel_model.sv
	@test -n "$(filter $(POLARITY_TEST)/rtl/prx_lms.sv,$(POLARITY_RELEASE_1_0_SIM))" || \
	  { echo "$@: the runs do not read the patched LMS"; exit 1; }
	@passed=0; failed=0; \
	$(call polarity_runs,$(POLARITY_TEST)/release_1_0,$(POLARITY_RELEASE_1_0_SIM),$(POLARITY_RULE_RUNS),fail); \
	$(polarity_total)
