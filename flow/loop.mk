# Timing-loop bench of the partition and the strip bench's levels_ssc run, on the RTL, on the final
# netlists and on releases 1.2, 1.3, 1.4 and 1.5's RTL

LOOP_WORK := $(VERIFY)/loop
LOOP_BENCH := prx_channel_loop_tb
LOOP_TIMEOUT := 600

# Four runs side by side, each simulator on two threads
LOOP_JOBS := 4
channel-loop-sim-rtl channel-loop-sim channel-loop-sim-test: SIM_THREADS = 2

# Bench files and sign-off runs as the partition's sign-off configuration lists them, each run
# shell-quoted, and the partition's clock period, which the sign-off command adds to every run
loop_bench_field = $(shell python3 -c 'import shlex, sys, tomllib; \
  benches = tomllib.load(open("signoff/prx_channel.toml", "rb")).get("extra_bench", []); \
  bench = [entry for entry in benches if entry["top"] == sys.argv[1]]; \
  print(" ".join(shlex.quote(word) for word in bench[0][sys.argv[2]]) if bench else "")' $(LOOP_BENCH) $(1))
LOOP_FILES = $(call loop_bench_field,files)
LOOP_SIGNOFF_RUNS = $(call loop_bench_field,plusargs)
LOOP_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/prx_channel.json"))["clocks"][0]["period_ns"])')
LOOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/prx_channel.json"))["files"]))')

# Runs that the configuration's twelve have no room for: three more signal levels at 3 taps
LOOP_LEVEL_RUNS := '+test=ssc_level +lsb=6 +seed=1' '+test=ssc_level +lsb=6.5 +seed=1' \
  '+test=ssc_level +lsb=9 +seed=1'

# Clean lines that release 1.3 decided with errors: the line with a first postcursor of 0.3 at
# 7 LSB a level under the SSC, and a pause at the sample value 24 (level +3 without the other
# cursors) on the SSC's falling slope, each relock judged on errored symbols after it. At 3 taps
# they run on the final netlist as well.
LOOP_FAULT_RUNS := '+test=ssc_level +line=post30 +lsb=7 +latency=7 +pattern=13 +seed=1' \
  '+test=ssc_level +line=post30 +lsb=7 +latency=5 +pattern=31 +seed=2' \
  '+test=pause +pause=200 +held=24 +seed=5' '+test=pause +pause=300 +held=24 +seed=5' \
  '+test=pause +pause=200 +held=24 +seed=6' '+test=pause +pause=300 +held=24 +seed=6'
LOOP_FAULT_TAPS7_RUNS := $(foreach seed,1 4,$(foreach latency,2 3 4 5 6 7,$(foreach pattern,13 31,\
  '+test=ssc_level +line=post30 +lsb=7 +taps=7 +latency=$(latency) +pattern=$(pattern) +seed=$(seed)'))) \
  '+test=pause +pause=200 +held=24 +taps=7 +seed=2' '+test=pause +pause=300 +held=24 +taps=7 +seed=2' \
  '+test=pause +pause=200 +held=24 +taps=7 +seed=4' '+test=pause +pause=300 +held=24 +taps=7 +seed=4'

# Seven FFE taps, which no sign-off run can have, since the sign-off command builds the partition
# with its RTL's FFE_TAPS of 3. A second top sets FFE_TAPS of the bench's dut, and +taps=7 makes the
# bench check that it took. These runs draw seed 2, so that their start phases and enable times
# differ from the 3-tap runs'.
LOOP_TAPS7_TOP := prx_channel_loop_taps7
LOOP_TAPS7_RUNS := '+test=reenable_ssc +taps=7 +seed=2' '+test=reenable_rate +ppm=-2500 +taps=7 +seed=2' \
  '+test=reenable_rate +ppm=-5000 +taps=7 +seed=2' '+test=pause +pause=200 +taps=7 +seed=2' \
  '+test=ssc_level +lsb=7 +taps=7 +seed=2' '+test=ssc_level +line=post30 +lsb=7 +taps=7 +seed=2' \
  '+test=ssc_level +lsb=6 +taps=7 +seed=2' '+test=ssc_level +lsb=6.5 +taps=7 +seed=2' \
  '+test=ssc_level +lsb=9 +taps=7 +seed=2'

# All eight channels of the top at 6 to 9 LSB a level under SSC, in the strip bench, whose
# configuration's list is full
LOOP_TOP_RUNS := '+test=levels_ssc +seed=1'

# A pattern write, whose loss of lock comes on request and leaves the lock gate open
LOOP_WRITE_RUNS := '+test=pattern_write +seed=1'

# Clean lines that release 1.4 decided with errors. At 3 taps, the symbol centres off the ADC's
# 1/64 UI command grid (+line_phase in UI), on the reference line at 8 to 9 LSB a level and on the
# line with a first postcursor of 0.3 at 7 LSB a level, after 2,000 or 600 cycles of adaptation.
# At 7 taps, the line with a first postcursor of 0.2 at 8 LSB a level (SLICER 32), on the grid and
# off it. The last four 3-tap runs and the last 7-tap run are lines that release 1.4 decides
# without error, which must stay so.
LOOP_PHASE_RUNS := '+test=ssc_level +lsb=8 +latency=2 +adapt=600 +line_phase=0.4091 +seed=8' \
  '+test=ssc_level +lsb=8 +latency=7 +adapt=600 +line_phase=0.6604 +seed=3' \
  '+test=ssc_level +lsb=8 +latency=7 +adapt=600 +line_phase=0.5175 +seed=6' \
  '+test=ssc_level +lsb=8.5 +latency=2 +line_phase=0.9909 +seed=3' \
  '+test=ssc_level +lsb=8.5 +latency=6 +line_phase=0.3718 +seed=1' \
  '+test=ssc_level +lsb=8.5 +latency=4 +adapt=600 +line_phase=0.9534 +seed=7' \
  '+test=ssc_level +lsb=9 +latency=3 +adapt=600 +line_phase=0.1880 +seed=8' \
  '+test=ssc_level +lsb=9 +latency=4 +line_phase=0.0750 +seed=6' \
  '+test=ssc_level +lsb=9 +latency=5 +line_phase=0.9482 +seed=6' \
  '+test=ssc_level +lsb=9 +latency=7 +adapt=600 +line_phase=0.6947 +seed=6' \
  '+test=ssc_level +line=post30 +lsb=7 +latency=3 +pattern=13 +adapt=600 +line_phase=0.9485 +seed=8' \
  '+test=ssc_level +line=post30 +lsb=7 +latency=4 +pattern=31 +line_phase=0.7061 +seed=3' \
  '+test=ssc_level +line=post30 +lsb=7 +latency=6 +pattern=31 +adapt=600 +line_phase=0.7515 +seed=10' \
  '+test=ssc_level +line=post30 +lsb=7 +latency=7 +pattern=13 +line_phase=0.3662 +seed=9' \
  '+test=ssc_level +lsb=9 +latency=7 +adapt=600 +seed=6' '+test=ssc_level +lsb=8.5 +latency=2 +seed=3' \
  '+test=ssc_level +lsb=8.5 +latency=2 +adapt=600 +line_phase=0.3109 +seed=1' \
  '+test=ssc_level +lsb=9 +latency=2 +line_phase=0.2617 +seed=5'
LOOP_PHASE_TAPS7_RUNS := '+test=ssc_level +line=post20 +lsb=8 +taps=7 +seed=2' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=4 +pattern=13 +seed=1' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=2 +pattern=31 +line_phase=0.2233 +seed=1' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=5 +pattern=13 +line_phase=0.5700 +seed=2' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=6 +pattern=13 +line_phase=0.3488 +seed=3' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=7 +pattern=31 +line_phase=0.8178 +seed=4' \
  '+test=ssc_level +line=post20 +lsb=8 +taps=7 +latency=6 +pattern=31 +line_phase=0.5448 +seed=4'

# The line's own change of pattern, whose loss of lock the checker decides, then the pattern write
LOOP_CHANGE_RUNS := '+test=pattern_change +seed=1' \
  '+test=pattern_change +latency=7 +pattern=13 +line_phase=0.2086 +seed=2'
LOOP_CHANGE_TAPS7_RUNS := '+test=pattern_change +taps=7 +seed=2' \
  '+test=pattern_change +taps=7 +latency=5 +pattern=13 +line_phase=0.4392 +seed=2'

# The lock gate that release 1.5 opened on a pattern write whatever had set it: enables whose
# disabling write selects the other pattern and whose enabling write the line's (+flip=enable), or
# whose enabling write keeps the other pattern and a second write 2 to 300 cycles later selects the
# line's (+flip=late), at rates from -5,000 to +100 ppm, and pattern writes requested in every cycle
# of a window around the checker's own loss of lock (pattern_loss). Each run fails on release 1.5's
# sources. The netlist runs LOOP_GATE_RUNS only, the shortest failing 3-tap run of each case, since
# a netlist simulates several times slower. LOOP_GATE_RTL_RUNS, 40 enables a run and the full
# window twice over, and the 7-tap runs run on the RTL alone.
LOOP_GATE_RUNS := '+test=enables +flip=enable +enables=3 +pattern=31 +seed=21' \
  '+test=enables +flip=late +enables=6 +pattern=31 +seed=13' '+test=pattern_loss +switches=5 +seed=1'
LOOP_GATE_RTL_RUNS := '+test=enables +flip=enable +pattern=13 +seed=32' \
  '+test=enables +flip=late +pattern=31 +seed=24' \
  '+test=pattern_loss +latency=7 +pattern=13 +line_phase=0.2086 +seed=2'
LOOP_GATE_TAPS7_RUNS := '+test=enables +flip=enable +taps=7 +pattern=31 +seed=3' \
  '+test=enables +flip=late +taps=7 +pattern=31 +seed=10' '+test=pattern_loss +taps=7 +seed=2'

LOOP_CHANNEL_RUNS = $(LOOP_SIGNOFF_RUNS) $(LOOP_LEVEL_RUNS) $(LOOP_FAULT_RUNS) $(LOOP_WRITE_RUNS) \
  $(LOOP_PHASE_RUNS) $(LOOP_CHANGE_RUNS) $(LOOP_GATE_RUNS)
LOOP_CHANNEL_RTL_RUNS = $(LOOP_CHANNEL_RUNS) $(LOOP_GATE_RTL_RUNS)
LOOP_CHANNEL_TAPS7_RUNS = $(LOOP_TAPS7_RUNS) $(LOOP_FAULT_TAPS7_RUNS) $(LOOP_PHASE_TAPS7_RUNS) \
  $(LOOP_CHANGE_TAPS7_RUNS) $(LOOP_GATE_TAPS7_RUNS)

LOOP_RTL_SIM = $(SIM) $(LOOP_RTL) $(LOOP_FILES) $(call sim_top,$(LOOP_BENCH))
LOOP_TAPS7_SIM = $(LOOP_RTL_SIM) tests/$(LOOP_TAPS7_TOP).sv $(call sim_top,$(LOOP_TAPS7_TOP))
LOOP_NETLIST_SIM = $(SIM) $(LOOP_FILES) $(call sim_top,$(LOOP_BENCH)) $(SIM_NETLIST) $(CH_FINAL_NETLIST) $(CELL_MODELS)

# $(call loop_runs,WORK,SIMULATOR WORDS,RUNS,EXPECT,PASSING) runs the bench once for each run, LOOP_JOBS at a
# time, each in a log that starts with its command, then judges the logs in the order of the runs
# and prints a line for each with the figures that the bench printed after "measured:" and its time.
# With EXPECT=pass a run passes when the simulator exits 0 and the last verdict is BENCH PASS with
# no BENCH FAIL before it. With EXPECT=fail a run is caught only when the simulator exits 0 and the
# bench printed BENCH FAIL, so that a crash, a time-out or a build failure never counts as caught.
# A run that fails and is listed as channel-loop/RUN in signoff/pending is a listed miss, and a
# listed run that passes fails the target, since its row must go. With EXPECT=fail a run whose label
# is in PASSING, the runs that the old sources pass too, is a listed miss when it is not caught, and
# fails the target when it is caught, since its entry must go.
define loop_runs
rm -rf $(1); mkdir -p $(1); \
pids=; \
for run in $(3); do \
  set -- $$pids; \
  if [ $$# -ge $(LOOP_JOBS) ]; then wait $$1; shift; pids="$$*"; fi; \
  log=$(1)/$$(echo "$$run" | sed 's/^+//; s/ +/,/g' | tr -c 'A-Za-z0-9_.=\n' '_').log; \
  echo "$(2) $$run +period_ns=$(LOOP_PERIOD_NS)" > $$log; \
  ( start=$$(date +%s.%N); \
    timeout $(LOOP_TIMEOUT) $(2) $$run +period_ns=$(LOOP_PERIOD_NS) >> $$log 2>&1; echo $$? > $$log.status; \
    awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}' > $$log.seconds ) & \
  pids="$$pids $$!"; \
done; \
wait; \
for run in $(3); do \
  label=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  log=$(1)/$$(echo "$$label" | tr -c 'A-Za-z0-9_.=\n' '_').log; \
  status=$$(cat $$log.status 2>/dev/null || echo none); \
  seconds=$$(cat $$log.seconds 2>/dev/null); \
  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
  first_fail=$$(grep -m 1 '^BENCH FAIL' $$log); \
  figures=$$(sed -n 's/^measured: //p' $$log | paste -sd ';' - | sed 's/;/; /g'); \
  if [ "$(4)" = fail ]; then \
    if [ "$$status" = 0 ] && [ -n "$$first_fail" ]; then \
      result=PASS; detail="bench failed as it must: $$first_fail"; \
    else \
      result=FAIL; detail="bench did not fail: $${verdict:-no verdict}, exit $$status, $${figures:-no figures}, see $$log"; \
    fi; \
    listed=$$(echo " $(5) " | grep -c -F " $$label "); \
  else \
    if [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ -z "$$first_fail" ]; then \
      result=PASS; detail="$${figures:-no figures}"; \
    else \
      result=FAIL; detail="$${first_fail:-no verdict from the bench}, exit $$status, $${figures:-no figures}, see $$log"; \
    fi; \
    listed=$$(grep -c "^channel-loop/$$label " signoff/pending); \
  fi; \
  if [ $$listed -gt 0 ]; then \
    if [ $$result = FAIL ]; then result="FAIL, listed"; listed_misses=$$((listed_misses + 1)); \
    else result="PASS, but listed"; failed=$$((failed + 1)); fi; \
  elif [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
  echo "$$label: $$result, $$detail ($$seconds s)"; \
done
endef
loop_total = echo "$$passed passed, $$failed failed, $${listed_misses:-0} listed misses"; [ $$failed -eq 0 ]

# A bench that the configuration no longer lists leaves no runs, which must fail
loop_need_bench = test -n "$(LOOP_FILES)" -a -n "$(LOOP_SIGNOFF_RUNS)" || \
  { echo "$@: signoff/prx_channel.toml lists no $(LOOP_BENCH)"; exit 1; }

.PHONY: channel-loop-sim-rtl channel-loop-sim channel-loop-sim-test

channel-loop-sim-rtl:
	@$(loop_need_bench)
	@passed=0; failed=0; \
	$(call loop_runs,$(LOOP_WORK)/rtl,$(LOOP_RTL_SIM),$(LOOP_CHANNEL_RTL_RUNS),pass); \
	$(call loop_runs,$(LOOP_WORK)/rtl_taps7,$(LOOP_TAPS7_SIM),$(LOOP_CHANNEL_TAPS7_RUNS),pass); \
	$(call loop_runs,$(LOOP_WORK)/rtl_top,$(STRIP_RTL_SIM),$(LOOP_TOP_RUNS),pass); \
	$(loop_total)

channel-loop-sim: $(CELL_MODELS)
	@$(loop_need_bench)
	@for netlist in $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST); do \
	  test -s $$netlist || { echo "$@: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(LOOP_WORK) && sha256sum $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST) | tee $(LOOP_WORK)/netlists.sha256
	@passed=0; failed=0; \
	$(call loop_runs,$(LOOP_WORK)/netlist,$(LOOP_NETLIST_SIM),$(LOOP_CHANNEL_RUNS),pass); \
	$(call loop_runs,$(LOOP_WORK)/netlist_top,$(STRIP_NETLIST_SIM),$(LOOP_TOP_RUNS),pass); \
	$(loop_total)

# Earlier releases' RTL and model, made by applying a patch (paths a/rtl/... and a/model/...,
# applied with patch -p1) to copies under the work folder: every run must fail there. Each patch is
# written against this tree's sources, so that it takes them back to that release. Release 1.2's
# sources must fail the runs that the timing-loop mend of release 1.3 added, release 1.3's the
# runs of the clean lines that it decided with errors (LOOP_FAULT_RUNS and LOOP_FAULT_TAPS7_RUNS),
# release 1.4's the runs off the command grid, at SLICER 32 on 7 taps and of the pattern change, and
# release 1.5's the runs of the lock gate. Runs that the old sources pass too are listed below by
# their labels. Release 1.2 passes the lines
# at 6, 6.5 and 9 LSB a level and the first postcursor of 0.3 at 3 taps and seed 1, which it decides
# without error, the re-enable above the nominal rate, from which it locks, and the bring-up of the
# integration notes, whose one SSC period at 8 LSB a level it passes. Release 1.3 passes the line of
# 0.3 at 7 taps on the seeds, latencies and patterns where its walk of tap 2 and h1 stayed short
# enough, and the 7-tap pauses whose relock came after the taps had settled. Release 1.4 passes the
# reference line on the grid, where every run closed the loop with tap 2 at -4 and h1 at 3, and off
# it with that closing or with a walk of tap 2 and h1 that left the eye open, and the line of 0.2 at
# 7 taps on the one seed and phase where tap 2 stopped near +15. Release 1.5 fails every run of the
# lock gate.
LOOP_RELEASE_PATCH ?= tests/cases/release_1_2_loop.patch
LOOP_RELEASE_1_3_PATCH ?= tests/cases/release_1_3_loop.patch
LOOP_RELEASE_1_4_PATCH ?= tests/cases/release_1_4_loop.patch
LOOP_RELEASE_1_5_PATCH ?= tests/cases/release_1_5_loop.patch

# Generator of the patches: the difference from this tree's sources to release 1.2's (commit
# a4f9158), to release 1.3's (commit 2cf4d61), to release 1.4's (commit 3b2a202) and to release
# 1.5's (commit 5caf655). Release 1.4's patch takes all of rtl/ and model/ back, since the mend
# after it reaches beyond the files of the earlier ones. Release 1.5 differs from this tree in
# the loop filter's lock gate and its model alone. Every patch is made again whenever the sources
# that it covers change.
LOOP_RELEASE_1_2_COMMIT := a4f9158
LOOP_RELEASE_1_3_COMMIT := 2cf4d61
LOOP_RELEASE_1_4_COMMIT := 3b2a202
LOOP_RELEASE_1_5_COMMIT := 5caf655
LOOP_RELEASE_FILES := rtl/prx_channel.sv rtl/prx_dsp.sv rtl/prx_lms.sv rtl/prx_loop_filter.sv \
  rtl/prx_prbs_checker.sv model/prx_channel_model.sv model/prx_top_model.sv
LOOP_RELEASE_1_4_FILES := rtl model
LOOP_RELEASE_1_5_FILES := rtl/prx_loop_filter.sv model/prx_channel_model.sv

# $(call loop_release_patch,PATCH,COMMIT,RELEASE,FILES)
define loop_release_patch
	{ echo "Generated by make loop-release-patch: this tree's timing-loop sources taken back to release $(3)'s"; \
	  echo "(commit $(2)), for channel-loop-sim-test. Apply with patch -p1."; echo; \
	  git diff -R $(2) -- $(4); } > $(1)
	@grep -q '^diff --git' $(1) || { echo "$@: empty patch $(1)"; rm -f $(1); exit 1; }
endef

.PHONY: loop-release-patch
loop-release-patch:
	$(call loop_release_patch,$(LOOP_RELEASE_PATCH),$(LOOP_RELEASE_1_2_COMMIT),1.2,$(LOOP_RELEASE_FILES))
	$(call loop_release_patch,$(LOOP_RELEASE_1_3_PATCH),$(LOOP_RELEASE_1_3_COMMIT),1.3,$(LOOP_RELEASE_FILES))
	$(call loop_release_patch,$(LOOP_RELEASE_1_4_PATCH),$(LOOP_RELEASE_1_4_COMMIT),1.4,$(LOOP_RELEASE_1_4_FILES))
	$(call loop_release_patch,$(LOOP_RELEASE_1_5_PATCH),$(LOOP_RELEASE_1_5_COMMIT),1.5,$(LOOP_RELEASE_1_5_FILES))

LOOP_TEST := $(LOOP_WORK)/test
LOOP_RELEASE := $(LOOP_TEST)/release_1_2
LOOP_RELEASE_1_3 := $(LOOP_TEST)/release_1_3
LOOP_RELEASE_1_4 := $(LOOP_TEST)/release_1_4
LOOP_RELEASE_1_5 := $(LOOP_TEST)/release_1_5
LOOP_RELEASE_1_2_PASSES := test=reenable_rate,ppm=100,seed=1 test=ssc_level,line=post30,lsb=7,seed=1 \
  test=bring_up,seed=1 test=ssc_level,lsb=6,seed=1 test=ssc_level,lsb=9,seed=1 \
  test=ssc_level,lsb=6,taps=7,seed=2 test=ssc_level,lsb=6.5,taps=7,seed=2 test=ssc_level,lsb=9,taps=7,seed=2
LOOP_RELEASE_1_3_PASSES := $(foreach run,\
  1:2:13 1:3:13 1:4:13 1:6:13 1:2:31 1:3:31 1:4:31 1:5:31 1:6:31 1:7:31 \
  4:2:13 4:3:13 4:4:13 4:6:13 4:2:31 4:3:31 4:4:31 4:5:31 4:6:31 4:7:31,\
  test=ssc_level,line=post30,lsb=7,taps=7,latency=$(word 2,$(subst :, ,$(run))),pattern=$(word 3,$(subst :, ,$(run))),seed=$(word 1,$(subst :, ,$(run)))) \
  test=pause,pause=200,held=24,taps=7,seed=2 test=pause,pause=200,held=24,taps=7,seed=4
LOOP_RELEASE_1_4_PASSES := test=ssc_level,lsb=9,latency=7,adapt=600,seed=6 test=ssc_level,lsb=8.5,latency=2,seed=3 \
  test=ssc_level,lsb=8.5,latency=2,adapt=600,line_phase=0.3109,seed=1 \
  test=ssc_level,lsb=9,latency=2,line_phase=0.2617,seed=5 \
  test=ssc_level,line=post20,lsb=8,taps=7,latency=6,pattern=31,line_phase=0.5448,seed=4
LOOP_RELEASE_1_5_PASSES :=

# $(call loop_release_sources,FOLDER,WORDS) puts the copies in FOLDER in place of rtl/ and model/
loop_release_sources = $(patsubst rtl/%,$(1)/rtl/%,$(patsubst model/%,$(1)/model/%,$(2)))

# $(call loop_release_copy,FOLDER,PATCH) makes the copy, which must differ from this tree's RTL
define loop_release_copy
	@test -s $(2) || { echo "$@: no patch $(2)"; exit 1; }
	mkdir -p $(1)
	cp -r rtl model $(1)
	patch --batch --forward -p1 -d $(1) < $(2)
	! diff -r -q rtl $(1)/rtl > /dev/null
	@test -n "$(filter $(1)/rtl/%,$(call loop_release_sources,$(1),$(LOOP_RTL_SIM)))" || \
	  { echo "$@: the runs do not read the RTL in $(1)"; exit 1; }
endef

channel-loop-sim-test:
	@$(loop_need_bench)
	@rm -rf $(LOOP_TEST)
	$(call loop_release_copy,$(LOOP_RELEASE),$(LOOP_RELEASE_PATCH))
	$(call loop_release_copy,$(LOOP_RELEASE_1_3),$(LOOP_RELEASE_1_3_PATCH))
	$(call loop_release_copy,$(LOOP_RELEASE_1_4),$(LOOP_RELEASE_1_4_PATCH))
	$(call loop_release_copy,$(LOOP_RELEASE_1_5),$(LOOP_RELEASE_1_5_PATCH))
	@passed=0; failed=0; \
	$(call loop_runs,$(LOOP_TEST)/channel,$(call loop_release_sources,$(LOOP_RELEASE),$(LOOP_RTL_SIM)),$(LOOP_SIGNOFF_RUNS) $(LOOP_LEVEL_RUNS),fail,$(LOOP_RELEASE_1_2_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/taps7,$(call loop_release_sources,$(LOOP_RELEASE),$(LOOP_TAPS7_SIM)),$(LOOP_TAPS7_RUNS),fail,$(LOOP_RELEASE_1_2_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/top,$(call loop_release_sources,$(LOOP_RELEASE),$(STRIP_RTL_SIM)),$(LOOP_TOP_RUNS),fail,$(LOOP_RELEASE_1_2_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/channel_1_3,$(call loop_release_sources,$(LOOP_RELEASE_1_3),$(LOOP_RTL_SIM)),$(LOOP_FAULT_RUNS),fail,$(LOOP_RELEASE_1_3_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/taps7_1_3,$(call loop_release_sources,$(LOOP_RELEASE_1_3),$(LOOP_TAPS7_SIM)),$(LOOP_FAULT_TAPS7_RUNS),fail,$(LOOP_RELEASE_1_3_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/channel_1_4,$(call loop_release_sources,$(LOOP_RELEASE_1_4),$(LOOP_RTL_SIM)),$(LOOP_PHASE_RUNS) $(LOOP_CHANGE_RUNS),fail,$(LOOP_RELEASE_1_4_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/taps7_1_4,$(call loop_release_sources,$(LOOP_RELEASE_1_4),$(LOOP_TAPS7_SIM)),$(LOOP_PHASE_TAPS7_RUNS) $(LOOP_CHANGE_TAPS7_RUNS),fail,$(LOOP_RELEASE_1_4_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/channel_1_5,$(call loop_release_sources,$(LOOP_RELEASE_1_5),$(LOOP_RTL_SIM)),$(LOOP_GATE_RUNS) $(LOOP_GATE_RTL_RUNS),fail,$(LOOP_RELEASE_1_5_PASSES)); \
	$(call loop_runs,$(LOOP_TEST)/taps7_1_5,$(call loop_release_sources,$(LOOP_RELEASE_1_5),$(LOOP_TAPS7_SIM)),$(LOOP_GATE_TAPS7_RUNS),fail,$(LOOP_RELEASE_1_5_PASSES)); \
	$(loop_total)

# Timing-loop study and sweeps over seeds (records loop_acquisition and loop_relock), on the RTL
# or on a copy named by --rtl in the arguments, one simulator thread a run. Not part of CI or of
# the release run.
LOOP_STUDY_ARGS ?= --seeds 1-8 --jobs 6
LOOP_SWEEP_ARGS ?= post30 --seeds 1-8 --jobs 6

.PHONY: loop-study loop-sweep
loop-study loop-sweep: SIM_THREADS = 1
loop-study:
	LOOP_SIM='$(SIM)' LOOP_SIM_TOP='$(call sim_top,{})' python3 scripts/loop_study.py $(LOOP_STUDY_ARGS)

loop-sweep:
	LOOP_SIM='$(SIM)' LOOP_SIM_TOP='$(call sim_top,{})' python3 scripts/loop_sweep.py $(LOOP_SWEEP_ARGS)
