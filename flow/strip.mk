# Strip bench of the top on the RTL and on the final netlists

STRIP_WORK := $(VERIFY)/strip
STRIP_BENCH := prx_top_strip_tb
STRIP_TIMEOUT := 600

# Bench files and runs as the top's sign-off configuration lists them, each run shell-quoted,
# and the first clock's period, which the sign-off command adds to every run
strip_bench_field = $(shell python3 -c 'import shlex, sys, tomllib; \
  benches = tomllib.load(open("signoff/prx_top.toml", "rb"))["extra_bench"]; \
  bench = [entry for entry in benches if entry["top"] == sys.argv[1]][0]; \
  print(" ".join(shlex.quote(word) for word in bench[sys.argv[2]]))' $(STRIP_BENCH) $(1))
STRIP_FILES = $(call strip_bench_field,files)
STRIP_RUNS = $(call strip_bench_field,plusargs)
STRIP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
STRIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The netlists keep the RTL's bus ports, so the bench binds them by name as it does the RTL. A
# netlist that split a bus into bits would fail to elaborate, and every run with it.
STRIP_RTL_SIM = $(SIM) $(STRIP_RTL) $(STRIP_FILES) $(call sim_top,$(STRIP_BENCH))
STRIP_NETLIST_SIM = $(SIM) $(STRIP_FILES) $(call sim_top,$(STRIP_BENCH)) $(SIM_NETLIST) \
  $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST) $(CELL_MODELS)

# $(call strip_runs,WORK,SIMULATOR WORDS,RUNS,EXPECT) runs the bench once for each run, each in a
# log that starts with its command, and counts it in the shell's passed and failed. A run passes
# when the simulator exits 0 and the bench's last verdict is BENCH PASS with no BENCH FAIL before
# it. With EXPECT=fail a run passes only when the simulator exits 0 and the bench printed BENCH
# FAIL, so that a crash, a time-out or a file that does not compile never counts as caught.
define strip_runs
rm -rf $(1); mkdir -p $(1); \
for run in $(3); do \
  label=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$$(echo "$$label" | tr -c 'A-Za-z0-9_.=\n' '_').log; \
  echo "$(2) $$run +period_ns=$(STRIP_PERIOD_NS)" > $$log; \
  start=$$(date +%s.%N); \
  timeout $(STRIP_TIMEOUT) $(2) $$run +period_ns=$(STRIP_PERIOD_NS) >> $$log 2>&1; status=$$?; \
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
  listed=$$(grep -c "^top-strip/$$label " signoff/pending); \
  if [ "$(4)" = pass ] && [ $$listed -gt 0 ]; then \
    if [ $$result = FAIL ]; then result="FAIL, listed in signoff/pending"; listed_misses=$$((listed_misses + 1)); \
    else result="PASS, but listed in signoff/pending"; failed=$$((failed + 1)); fi; \
  elif [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  echo "$$label: $$result, $$detail ($$seconds s)"; \
done
endef
# A run that fails and is listed as top-strip/RUN in signoff/pending is reported as a listed miss; a
# listed run that passes fails the target, since its row must go
strip_total = echo "$$passed passed, $$failed failed, $${listed_misses:-0} listed misses"; [ $$failed -eq 0 ]

# A bench that the configuration no longer lists leaves no runs, which must fail
strip_need_bench = test -n "$(STRIP_FILES)" -a -n "$(STRIP_RUNS)" || \
  { echo "$@: signoff/prx_top.toml lists no $(STRIP_BENCH)"; exit 1; }

.PHONY: top-strip-sim-rtl top-strip-sim top-strip-sim-test

top-strip-sim-rtl:
	@$(strip_need_bench)
	@passed=0; failed=0; \
	$(call strip_runs,$(STRIP_WORK)/rtl,$(STRIP_RTL_SIM),$(STRIP_RUNS),pass); \
	$(strip_total)

top-strip-sim: $(CELL_MODELS)
	@$(strip_need_bench)
	@for netlist in $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST); do \
	  test -s $$netlist || { echo "$@: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(STRIP_WORK) && sha256sum $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST) | tee $(STRIP_WORK)/netlists.sha256
	@passed=0; failed=0; \
	$(call strip_runs,$(STRIP_WORK)/netlist,$(STRIP_NETLIST_SIM),$(STRIP_RUNS),pass); \
	$(strip_total)

# Bad inputs, each a copy of one RTL file under the work folder:
# - return held: the return trunk's data register loads only with an acknowledge, as in the
#   failing case of S1, so a stale word is ORed into the next read on the same side
#   (back_to_back must fail). Removing the slice's cfg_ack mask alone changes nothing, because
#   the partition drives zero read data in every cycle that it does not acknowledge.
# - drops merged: the centre ORs the two sides' drop counts, so drops that reach it from both
#   sides in one cycle count once (full_stall must fail).
# - taps held: the LMS never updates an FFE tap, so the equalizers and timing loops part from
#   the model's (adapting_lines must fail).
STRIP_TEST := $(STRIP_WORK)/test
STRIP_RETURN_HELD_SIM = $(subst rtl/prx_top_slice.sv,$(STRIP_TEST)/prx_top_slice.sv,$(STRIP_RTL_SIM))
STRIP_DROPS_MERGED_SIM = $(subst rtl/prx_top_regs.sv,$(STRIP_TEST)/prx_top_regs.sv,$(STRIP_RTL_SIM))
STRIP_TAPS_HELD_SIM = $(subst rtl/prx_lms.sv,$(STRIP_TEST)/prx_lms.sv,$(STRIP_RTL_SIM))

top-strip-sim-test:
	@$(strip_need_bench)
	@rm -rf $(STRIP_TEST) && mkdir -p $(STRIP_TEST)
	sed "s/^\( *\)return_rdata_out <= \(.*\);$$/\1if (reset | return_ack_in | cfg_ack) return_rdata_out <= reset ? 32'd0 : \2;/" \
	  rtl/prx_top_slice.sv > $(STRIP_TEST)/prx_top_slice.sv
	! cmp -s rtl/prx_top_slice.sv $(STRIP_TEST)/prx_top_slice.sv
	sed "s/32'(west_drops) + 32'(east_drops)/32'(west_drops | east_drops)/" \
	  rtl/prx_top_regs.sv > $(STRIP_TEST)/prx_top_regs.sv
	! cmp -s rtl/prx_top_regs.sv $(STRIP_TEST)/prx_top_regs.sv
	sed "s/update <= s7_valid & adapt_en & lms_mask\[tap\];/update <= 1'b0;/" \
	  rtl/prx_lms.sv > $(STRIP_TEST)/prx_lms.sv
	! cmp -s rtl/prx_lms.sv $(STRIP_TEST)/prx_lms.sv
	@passed=0; failed=0; \
	$(call strip_runs,$(STRIP_TEST)/return_held,$(STRIP_RETURN_HELD_SIM),+test=back_to_back,fail); \
	$(call strip_runs,$(STRIP_TEST)/drops_merged,$(STRIP_DROPS_MERGED_SIM),+test=full_stall,fail); \
	$(call strip_runs,$(STRIP_TEST)/taps_held,$(STRIP_TAPS_HELD_SIM),+test=adapting_lines,fail); \
	$(strip_total)
