# Checks of the flow's netlists: equivalence, four-state reset and scan shift

include tools/equiv.mk
include tools/sim.mk

VERIFY := $(BUILD)/verify

# Last netlist of each level's flow
CH_FINAL_NETLIST ?= $(CH_BUILD)/3_place.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/3_place.v

# Equivalence
CH_EQUIV_LIBS := $(SLOW_LIB_FILES)
TOP_EQUIV_LIBS := $(call top_cell_libs,SS)

.PHONY: channel-equiv top-equiv equiv-test
channel-equiv:
	@$(call equiv_check,prx_channel,prx_channel,$(CH_FINAL_NETLIST),$(CHANNEL_RTL),$(CH_EQUIV_LIBS),clk,\
	  $(CH_REPORTS)/synth/stages,$(VERIFY)/equiv/prx_channel,$(call equiv_parameter,$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS))))

# The top's synthesis stages guide the search. The RTL's X values may take any value that serves:
# the event FIFO's head word is read at a pointer whose values 24 to 31 never occur (the FIFO holds
# 24 words), and the RTL leaves that read X, as it leaves the unmatched arms of its cases; with
# every X taken as every value, the check ended with no answer after 386 s.
TOP_EQUIV_OPTIONS = $(call equiv_blackbox,prx_channel) $(call equiv_x_dont_care)

top-equiv:
	@$(call equiv_check,prx_top,prx_top,$(TOP_FINAL_NETLIST),$(TOP_RTL),$(TOP_EQUIV_LIBS),clk reg_clk,\
	  $(TOP_REPORTS)/synth/stages,$(VERIFY)/equiv/prx_top,$(TOP_EQUIV_OPTIONS))

# The check must find an inverted event valid in each level's netlist
equiv-test:
	@$(call equiv_check,prx_channel,prx_channel,$(CH_FINAL_NETLIST),$(CHANNEL_RTL),$(CH_EQUIV_LIBS),clk,\
	  $(CH_REPORTS)/synth/stages,$(VERIFY)/equiv/test,$(call equiv_invert,ev_valid) \
	  $(call equiv_parameter,$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS))))
	@$(call equiv_check,prx_top,prx_top,$(TOP_FINAL_NETLIST),$(TOP_RTL),$(TOP_EQUIV_LIBS),clk reg_clk,\
	  $(TOP_REPORTS)/synth/stages,$(VERIFY)/equiv/top_test,$(TOP_EQUIV_OPTIONS) $(call equiv_invert,ev_valid))

# Simulation models
# The kit's cell models come in one threshold voltage, so they are renamed for the two that the
# netlists use. The clock gate and SRAM models are our own.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(VERIFY)/models/asap7_cells.v
BENCH_MODELS := $(wildcard tb/models/*.sv)
# Models of the kit cells that the RTL instantiates (the reset synchronizers' bypass), for RTL
# simulation only: the netlists' simulations take these cells from $(CELL_MODELS)
RTL_CELL_MODELS := $(wildcard model/cells/*.sv)

$(CELL_MODELS): $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done \
	  | awk '/^module ICGx1_ASAP7_75t_L[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' > $@.new
	@test $$(grep -c '^module' $@.new) -gt 400
	mv $@.new $@

# Four-state reset check
# Each start state of the registers is one item: all unknown, all ones, all zeros and random.
# A netlist's scan flop holds its inverted output, so its all-ones start is the registers' all-zeros.
xcheck_label = $(if $(filter x,$(1)),all unknown,$(if $(filter 1,$(1)),all ones,$(if $(filter 0,$(1)),all zeros,random start $(subst random:,,$(1)))))
# $(call xcheck_items,LABEL,SIMULATOR WORDS,MODULE,STARTS)
xcheck_items = $(foreach start,$(4),--item "$(1), $(call xcheck_label,$(start))::$(2) $(call sim_start,$(start),$(3))")
XCHECK = python3 tests/run_benches.py --simulate "$(SIM)" --tag XCHECK

CH_XCHECK_BENCH := tests/xcheck/prx_channel_xcheck.sv $(call sim_top,prx_channel_xcheck)
CH_XCHECK_RTL = $(CH_XCHECK_BENCH) $(CHANNEL_RTL) $(BENCH_MODELS) $(call sim_include,$(RTL_DIR))
CH_XCHECK_NETLIST = $(CH_XCHECK_BENCH) $(SIM_NETLIST) $(CH_FINAL_NETLIST) $(CELL_MODELS) $(BENCH_MODELS)
TOP_XCHECK_BENCH := tests/xcheck/prx_top_xcheck.sv $(call sim_top,prx_top_xcheck)
TOP_XCHECK_RTL = $(TOP_XCHECK_BENCH) $(sort $(CHANNEL_RTL) $(TOP_RTL)) $(BENCH_MODELS) $(RTL_CELL_MODELS) $(call sim_include,rtl)
TOP_XCHECK_NETLIST = $(TOP_XCHECK_BENCH) $(SIM_NETLIST) $(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST) $(CELL_MODELS) $(BENCH_MODELS)

.PHONY: channel-xcheck top-xcheck xcheck-test
channel-xcheck: $(CELL_MODELS)
	@$(XCHECK) --work $(VERIFY)/xcheck/prx_channel \
	  $(call xcheck_items,prx_channel RTL,$(CH_XCHECK_RTL),prx_channel,x 1 0 random:1 random:2 random:3) \
	  $(call xcheck_items,prx_channel netlist,$(CH_XCHECK_NETLIST),prx_channel,x 1 0 random:1 random:2 random:3)

top-xcheck: $(CELL_MODELS)
	@$(XCHECK) --work $(VERIFY)/xcheck/prx_top \
	  $(call xcheck_items,prx_top RTL,$(TOP_XCHECK_RTL),prx_top,x 1 0 random:1 random:2) \
	  $(call xcheck_items,prx_top netlists,$(TOP_XCHECK_NETLIST),prx_top,x 1 0 random:1)

# The check must fail on a partition netlist whose acknowledge flop lost its reset, and on the RTL
# with a clock gate wrapper that stays shut during reset
XCHECK_TEST := $(VERIFY)/xcheck/test
CH_XCHECK_SHUT_GATE = $(subst $(RTL_DIR)/prx_clock_gate.sv,$(XCHECK_TEST)/prx_clock_gate.sv,$(CH_XCHECK_RTL))
xcheck-test: $(CELL_MODELS)
	@mkdir -p $(XCHECK_TEST)
	python3 tests/xcheck/drop_reset.py $(CH_FINAL_NETLIST) $(XCHECK_TEST)/prx_channel_no_reset.v --port cfg_ack
	sed 's/assign cell_enable = enable | reset;/assign cell_enable = enable;/' $(RTL_DIR)/prx_clock_gate.sv \
	  > $(XCHECK_TEST)/prx_clock_gate.sv
	! cmp -s $(RTL_DIR)/prx_clock_gate.sv $(XCHECK_TEST)/prx_clock_gate.sv
	@$(XCHECK) --work $(XCHECK_TEST) --expect-fail \
	  $(call xcheck_items,prx_channel netlist without the acknowledge reset,$(subst $(CH_FINAL_NETLIST),$(XCHECK_TEST)/prx_channel_no_reset.v,$(CH_XCHECK_NETLIST)),prx_channel,x) \
	  $(call xcheck_items,prx_channel RTL with clock gates shut in reset,$(CH_XCHECK_SHUT_GATE),prx_channel,x random:1)

# Scan shift simulation
# Chain lengths come from the flow's chain reports and are checked against a trace of the
# netlist, which also gives each chain's polarity.
CH_CHAIN_REPORT ?= $(CH_REPORTS)/3_1_scan_chains.rpt
TOP_CHAIN_REPORT ?= $(TOP_REPORTS)/3_place_chains.rpt
SCAN_SIM = python3 tests/scan/scan_sim.py
CH_SCAN_BENCH := tests/scan/prx_channel_scan.sv tests/scan/scan_shift_checker.sv $(call sim_top,prx_channel_scan)
TOP_SCAN_BENCH := tests/scan/prx_top_scan.sv tests/scan/scan_shift_checker.sv $(call sim_top,prx_top_scan)
# $(call scan_simulate,BENCH,NETLISTS)
scan_simulate = $(SIM) $(1) $(SIM_NETLIST) $(2) $(CELL_MODELS) $(BENCH_MODELS)

.PHONY: channel-scan-sim top-scan-sim scan-sim-test
channel-scan-sim: $(CELL_MODELS)
	@$(SCAN_SIM) --label prx_channel --chains $(SCAN_CHAINS) --netlist $(CH_FINAL_NETLIST) --report $(CH_CHAIN_REPORT) \
	  --work $(VERIFY)/scan/prx_channel --simulate "$(call scan_simulate,$(CH_SCAN_BENCH),$(CH_FINAL_NETLIST))"

top-scan-sim: $(CELL_MODELS)
	@$(SCAN_SIM) --label prx_top --chains 36 --netlist $(TOP_FINAL_NETLIST) --report $(TOP_CHAIN_REPORT) \
	  --partition prx_channel=$(CH_FINAL_NETLIST):$(CH_CHAIN_REPORT) --work $(VERIFY)/scan/prx_top \
	  --simulate "$(call scan_simulate,$(TOP_SCAN_BENCH),$(TOP_FINAL_NETLIST) $(CH_FINAL_NETLIST))"

# The simulation must fail on a partition netlist with one flop left out of chain 2, and on one
# with chain 1 tied low in its middle
SCAN_TEST := $(VERIFY)/scan/test
scan-sim-test: $(CELL_MODELS)
	@mkdir -p $(SCAN_TEST)
	python3 tests/scan/break_chain.py $(CH_FINAL_NETLIST) $(SCAN_TEST)/skip.v --chains $(SCAN_CHAINS) --chain 2 --mode skip
	python3 tests/scan/break_chain.py $(CH_FINAL_NETLIST) $(SCAN_TEST)/cut.v --chains $(SCAN_CHAINS) --chain 1 --mode cut
	@$(SCAN_SIM) --label prx_channel --chains $(SCAN_CHAINS) --netlist $(CH_FINAL_NETLIST) --report $(CH_CHAIN_REPORT) \
	  --work $(SCAN_TEST) --broken $(SCAN_TEST)/skip.v:2 --broken $(SCAN_TEST)/cut.v:1 \
	  --simulate "$(call scan_simulate,$(CH_SCAN_BENCH),$(CH_FINAL_NETLIST))"

# SLVT share of the logic cells of each level's final layout, at most 35% by the specification
VT_SHARE = python3 flow/vt_share.py --limit 35
CH_FINAL_DEF ?= $(CH_BUILD)/6_final.def
TOP_FINAL_DEF ?= $(TOP_BUILD)/6_final.def

.PHONY: channel-vt-share top-vt-share vt-share-test
channel-vt-share:
	@$(VT_SHARE) --name prx_channel --def $(CH_FINAL_DEF)

top-vt-share:
	@$(VT_SHARE) --name prx_top --def $(TOP_FINAL_DEF)

# The check must fail on the top's layout with every LVT cell swapped for its SLVT twin
VT_TEST := $(VERIFY)/vt/test
vt-share-test:
	@mkdir -p $(VT_TEST)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(TOP_FINAL_DEF) > $(VT_TEST)/all_slvt.def
	@$(VT_SHARE) --name "prx_top, all SLVT" --def $(VT_TEST)/all_slvt.def > $(VT_TEST)/all_slvt.log; \
	  status=$$?; cat $(VT_TEST)/all_slvt.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^VT SHARE FAIL prx_top, all SLVT: [0-9]* of [0-9]* logic cells' $(VT_TEST)/all_slvt.log; then \
	    echo "vt-share-test: the check did not fail the all-SLVT layout by its limit"; exit 1; fi
