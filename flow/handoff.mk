# Hand-off to chip integration: the views of both levels, and the memory BIST and test-access
# simulation on the final netlists

VIEWS := $(BUILD)/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_CHECKS := $(VIEWS)/check
VIEW_LEVELS := prx_channel prx_top
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Commit of the sources, as a shell command for a recipe that fails where git cannot name it
SOURCE_COMMIT = commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain --untracked-files=no -- \
  Makefile rtl constraints flow tools) && echo "commit $$commit$${changes:+, with local changes to the sources}"

# Each level's final database, netlist and mode constraints
view_build.prx_channel := $(CH_BUILD)
view_build.prx_top := $(TOP_BUILD)
# $(call view_mode_sdc.LEVEL,MODE): the mode's constraints and the file that they source
view_mode_sdc.prx_channel = constraints/prx_channel_$(1).sdc constraints/prx_channel.sdc
view_mode_sdc.prx_top = constraints/prx_top_$(1).sdc constraints/prx_top.sdc

# Libraries of each level by corner. The top sees the partition through its timing models.
view_libs.prx_channel.slow := $(SLOW_LIB_FILES)
view_libs.prx_channel.typical := $(TYPICAL_LIB_FILES)
view_libs.prx_channel.fast := $(FAST_LIB_FILES)
view_libs.prx_top.slow := $(call top_cell_libs,SS) $(CH_VIEWS)/prx_channel_slow.lib
view_libs.prx_top.typical := $(call top_cell_libs,TT) $(CH_VIEWS)/prx_channel_typical.lib
view_libs.prx_top.fast := $(call top_cell_libs,FF) $(CH_VIEWS)/prx_channel_fast.lib
view_lefs.prx_channel := $(SC_LEFS) $(MACRO_LEFS)
view_lefs.prx_top := $(TOP_CELL_LEFS) $(CH_VIEWS)/prx_channel.lef

VIEW_NETLISTS := $(foreach level,$(VIEW_LEVELS),$(VIEWS)/$(level).v)
VIEW_SPEFS := $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).spef))
VIEW_SDCS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(level)_$(mode).sdc))
VIEW_PARTITION := $(VIEWS)/prx_channel.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/prx_channel_$(corner).lib)
VIEW_GDS := $(VIEWS)/prx_top.gds
VIEW_FILES := $(VIEW_NETLISTS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_PARTITION) $(VIEW_GDS)

.PHONY: views views-test

# Copies of the flow's final netlists and GDS, and of the partition's abstract and timing models,
# which channel-views writes from the routed partition
$(VIEWS)/prx_channel.v: $(CH_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/prx_top.v: $(TOP_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/prx_top.gds: $(TOP_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PARTITION): $(VIEWS)/%: $(CH_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Parasitics, one session a level and corner
# $(call view_parasitics,LEVEL,CORNER)
define view_parasitics
$(eval $(call content_stamp,$(VIEW_LOGS)/$(1)_$(2)_spef.stamp,$(view_build.$(1))/6_final.def flow/view_spef.tcl tools/tools.mk,\
  LIBS=$(view_libs.$(1).$(2)) RULES=$(VIEW_RULES)))

$(VIEWS)/$(1)_$(2).spef: $(VIEW_LOGS)/$(1)_$(2)_spef.stamp $(view_libs.$(1).$(2))
	VIEW_DB=$(view_build.$(1))/6_final.odb VIEW_LIBS="$(view_libs.$(1).$(2))" VIEW_RULES=$(VIEW_RULES) VIEW_OUT=$$@ \
	  $$(call layout,flow/view_spef.tcl,$(VIEW_LOGS)/$(1)_$(2)_spef.log) > /dev/null
	@$$(call check_log,$(VIEW_LOGS)/$(1)_$(2)_spef.log)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(level),$(corner)))))

# Constraints, one session a level and mode, written as the timer holds them on the final
# database, so that they stand without the project's helper scripts
# $(call view_constraints,LEVEL,MODE)
define view_constraints
$(eval $(call content_stamp,$(VIEW_LOGS)/$(1)_$(2)_sdc.stamp,$(view_build.$(1))/6_final.def $(call view_mode_sdc.$(1),$(2)) \
  flow/view_sdc.tcl tools/tools.mk,LIBS=$(foreach corner,$(VIEW_CORNERS),$(view_libs.$(1).$(corner)))))

$(VIEWS)/$(1)_$(2).sdc: $(VIEW_LOGS)/$(1)_$(2)_sdc.stamp $(foreach corner,$(VIEW_CORNERS),$(view_libs.$(1).$(corner)) \
  $(VIEWS)/$(1)_$(corner).spef)
	VIEW_DB=$(view_build.$(1))/6_final.odb VIEW_SDC=$(firstword $(call view_mode_sdc.$(1),$(2))) \
	  VIEW_SLOW_LIBS="$(view_libs.$(1).slow)" VIEW_TYPICAL_LIBS="$(view_libs.$(1).typical)" \
	  VIEW_FAST_LIBS="$(view_libs.$(1).fast)" VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$(1)_$(corner).spef)" \
	  VIEW_OUT=$$@ $$(call layout,flow/view_sdc.tcl,$(VIEW_LOGS)/$(1)_$(2)_sdc.log) > /dev/null
	@$$(call check_log,$(VIEW_LOGS)/$(1)_$(2)_sdc.log)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(level),$(mode)))))

# The views read together, as a timer outside the project reads them, one session a level, mode
# and corner. The verdict file is removed first, so that a session that stops early leaves none.
# Every call of make views runs them again.
# $(call view_check,LEVEL,MODE,CORNER,NETLIST,SPEF,SDC,VERDICT)
define view_check
mkdir -p $(dir $(strip $(7))); rm -f $(strip $(7)); \
CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(call view_check_lefs,$(1))" CHECK_LIBS="$(call view_check_libs,$(1),$(3))" \
  CHECK_NETLIST=$(strip $(4)) CHECK_DESIGN=$(1) CHECK_SPEF=$(strip $(5)) CHECK_SDC=$(strip $(6)) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_VERDICT=$(strip $(7)) $(call layout,flow/view_check.tcl,$(basename $(strip $(7))).log) > /dev/null 2>&1; \
test -s $(strip $(7)) || echo "FAIL $(1) $(2) $(3): no result, see $(basename $(strip $(7))).log" > $(strip $(7))
endef

# The check reads the partition's abstract and models from the hand-off folder
view_check_lefs = $(subst $(CH_VIEWS)/,$(VIEWS)/,$(view_lefs.$(1)))
view_check_libs = $(subst $(CH_VIEWS)/,$(VIEWS)/,$(view_libs.$(1).$(2)))

# Every view with its checksum and the commit that built it
views: $(VIEW_FILES)
	@$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call view_check,$(level),$(mode),$(corner),$(VIEWS)/$(level).v,$(VIEWS)/$(level)_$(corner).spef,\
	  $(VIEWS)/$(level)_$(mode).sdc,$(VIEW_CHECKS)/$(level)_$(mode)_$(corner).verdict);)))
	@cat $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(VIEW_CHECKS)/$(level)_$(mode)_$(corner).verdict))) > $(VIEWS)/check.txt
	@{ $(SOURCE_COMMIT) && cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)); } > $(VIEWS)/manifest.txt
	@cat $(VIEWS)/check.txt
	@awk '/^PASS/ {pass++} /^FAIL/ {fail++} END {printf "views: %d files, %d checks passed, %d failed\n", \
	  $(words $(VIEW_FILES)), pass, fail; exit fail > 0}' $(VIEWS)/check.txt

# Bad inputs: the partition's slow parasitics with one net left out, and its func constraints
# with a port that the netlist lacks, must each fail the check
VIEW_TEST := $(VIEWS)/test
views-test: $(VIEW_FILES)
	@rm -rf $(VIEW_TEST) && mkdir -p $(VIEW_TEST)
	@awk '!done && /^\*D_NET/ {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(VIEWS)/prx_channel_slow.spef > $(VIEW_TEST)/one_net_less.spef
	@test $$(grep -c '^\*D_NET' $(VIEW_TEST)/one_net_less.spef) -eq $$(($$(grep -c '^\*D_NET' $(VIEWS)/prx_channel_slow.spef) - 1))
	@{ cat $(VIEWS)/prx_channel_func.sdc; echo 'set_input_delay 0 -clock clk [get_ports adc_missing]'; } \
	  > $(VIEW_TEST)/extra_port.sdc
	@$(call view_check,prx_channel,func,slow,$(VIEWS)/prx_channel.v,$(VIEW_TEST)/one_net_less.spef,\
	  $(VIEWS)/prx_channel_func.sdc,$(VIEW_TEST)/one_net_less.verdict)
	@$(call view_check,prx_channel,func,slow,$(VIEWS)/prx_channel.v,$(VIEWS)/prx_channel_slow.spef,\
	  $(VIEW_TEST)/extra_port.sdc,$(VIEW_TEST)/extra_port.verdict)
	@cat $(VIEW_TEST)/one_net_less.verdict $(VIEW_TEST)/extra_port.verdict
	@grep -q '^FAIL' $(VIEW_TEST)/one_net_less.verdict || { echo "FAIL test: the SPEF with one net less passed"; exit 1; }
	@grep -q '^FAIL' $(VIEW_TEST)/extra_port.verdict || { echo "FAIL test: the SDC with a missing port passed"; exit 1; }
	@echo "PASS test: both bad inputs fail"

# Memory BIST and test access on the final netlists
# The bench binds a monitor into every SRAM model and takes its port list from the top's netlist.
# The injected fault is one bit of one macro stuck in the model (word, bit and value). Macro m of
# channel N is bit 3N+m of BIST_FAIL_MAP, m in the order of mbist_sel.
BIST_TOP_NETLIST := $(TOP_BUILD)/6_final.v
BIST_CHANNEL_NETLIST := $(CH_BUILD)/6_final.v
BIST_WORK := $(VERIFY)/bist
bist_macro.u_hist_even := 0
bist_macro.u_hist_odd := 1
bist_macro.u_error_log := 2
BIST_FAULT_CHANNEL := 5
BIST_FAULT_MACRO := u_hist_odd
BIST_STUCK_AT := 17:3:1
BIST_FAULT := u_channel_$(BIST_FAULT_CHANNEL).$(BIST_FAULT_MACRO).:$(BIST_STUCK_AT)
BIST_FAULT_MAP = $$(printf %x $$((1 << (3 * $(BIST_FAULT_CHANNEL) + $(bist_macro.$(BIST_FAULT_MACRO))))))

BIST_BENCH := tb/prx_sram_monitor.sv tb/prx_top_bist_tb.sv $(call sim_top,prx_top_bist_tb) $(call sim_include,$(BIST_WORK))
BIST_SIM = $(SIM) $(BIST_BENCH) $(SIM_NETLIST) $(BIST_TOP_NETLIST) $(BIST_CHANNEL_NETLIST) $(CELL_MODELS) $(BENCH_MODELS)
BIST_RUNS = python3 tests/run_benches.py --simulate "$(BIST_SIM)" --tag BIST

.PHONY: top-bist-sim top-bist-sim-test

$(BIST_WORK)/prx_top_ports.svh: $(BIST_TOP_NETLIST) tb/netlist_ports.py
	@mkdir -p $(@D)
	python3 tb/netlist_ports.py $< --module prx_top --out $@

# Fault-free BIST, the fault named in BIST_FAIL_MAP, the reset bypass of test_mode, and the scan
# shift through all 36 chains
top-bist-sim: $(BIST_WORK)/prx_top_ports.svh $(BIST_CHANNEL_NETLIST) $(CELL_MODELS)
	@{ $(SOURCE_COMMIT); named=$$?; sha256sum $(BIST_TOP_NETLIST) $(BIST_CHANNEL_NETLIST); \
	  $(BIST_RUNS) --work $(BIST_WORK) \
	    --item "bist, fault-free::+test=bist" \
	    --item "bist_fault, $(BIST_FAULT) expected in BIST_FAIL_MAP $(BIST_FAULT_MAP)::+test=bist +sram_fault=$(BIST_FAULT) +expect_map=$(BIST_FAULT_MAP)" \
	    --item "test_access, reset bypass in test_mode::+test=test_access"; bist=$$?; \
	  $(MAKE) --no-print-directory top-scan-sim CH_FINAL_NETLIST=$(BIST_CHANNEL_NETLIST) TOP_FINAL_NETLIST=$(BIST_TOP_NETLIST); \
	  scan=$$?; test $$named -eq 0 -a $$bist -eq 0 -a $$scan -eq 0; } > $(BIST_WORK)/record.txt 2>&1; \
	status=$$?; cat $(BIST_WORK)/record.txt; exit $$status

# Bad inputs: the fault with no failure expected, a fault-free run that expects the fault's map,
# and a copy of the top's netlist whose test_mode input is tied low, must all fail
BIST_TEST := $(BIST_WORK)/test
top-bist-sim-test: $(BIST_WORK)/prx_top_ports.svh $(BIST_CHANNEL_NETLIST) $(CELL_MODELS)
	@mkdir -p $(BIST_TEST)
	sed 's/(test_mode)/(1'"'"'b0)/' $(BIST_TOP_NETLIST) > $(BIST_TEST)/no_test_mode.v
	@test $$(grep -c "(1'b0)" $(BIST_TEST)/no_test_mode.v) -gt $$(grep -c "(1'b0)" $(BIST_TOP_NETLIST))
	@$(BIST_RUNS) --work $(BIST_TEST) --expect-fail \
	  --item "bist_fault, $(BIST_FAULT) with no failure expected::+test=bist +sram_fault=$(BIST_FAULT)" \
	  --item "bist, fault-free with the map $(BIST_FAULT_MAP) expected::+test=bist +expect_map=$(BIST_FAULT_MAP)"
	@python3 tests/run_benches.py --simulate "$(subst $(BIST_TOP_NETLIST),$(BIST_TEST)/no_test_mode.v,$(BIST_SIM))" \
	  --tag BIST --work $(BIST_TEST) --expect-fail --item "test_access, test_mode tied low in the netlist::+test=test_access"
