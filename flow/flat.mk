# Flat timing across the two levels, and the IR figures at 1.25 times peak power

FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_TECH_LEF := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef
FLAT_CELL_LEFS := $(addprefix $(FLAT_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef fakeram7_256x32.lef)
flat_libs = $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 \
  AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120,$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(addprefix $(FLAT_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram7_256x32.lib)

# Partition: the netlist and parasitics of its sign-off run, which belong to one layout
FLAT_CHANNEL_RUN ?= $(BUILD)/signoff/prx_channel
FLAT_CHANNEL_NETLIST ?= $(firstword $(wildcard $(FLAT_CHANNEL_RUN)/layout/final.v $(FLAT_CHANNEL_RUN)/layout/final.pg.v) \
  $(FLAT_CHANNEL_RUN)/layout/final.v)
FLAT_CHANNEL_SPEF_DIR ?= $(FLAT_CHANNEL_RUN)/parasitics
FLAT_CHANNEL_DEF := $(BUILD)/prx_channel/6_final.def

# Top: its sign-off run once there is one, else the flow's last netlist with placement estimates
FLAT_TOP_RUN ?= $(BUILD)/signoff/prx_top
ifneq ($(wildcard $(FLAT_TOP_RUN)/parasitics/SS.spef),)
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.pg.v) \
  $(FLAT_TOP_RUN)/layout/final.v)
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(1).spef
else
FLAT_TOP_STAGE ?= $(if $(wildcard $(BUILD)/prx_top/6_final.v),6_final,3_place)
FLAT_TOP_NETLIST ?= $(BUILD)/prx_top/$(FLAT_TOP_STAGE).v
FLAT_TOP_DB ?= $(BUILD)/prx_top/$(FLAT_TOP_STAGE).odb
flat_top_spef = $(FLAT_DIR)/prx_top_estimate.spef
FLAT_TOP_NOTE = note: the top is not extracted yet. Its nets are placement estimates of $(FLAT_TOP_DB).
endif

.PHONY: flat-timing flat-timing-test $(FLAT_DIR)/prx_top_estimate.spef

$(FLAT_DIR)/prx_top_estimate.spef:
	@mkdir -p $(@D)
	@rm -f $@
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_SPEF=$@ FLAT_PLATFORM_DIR=$(FLAT_PLATFORM) \
	  FLAT_TOP_LIBS="$(call flat_libs,SS) $(or $(TOP_PARTITION_SLOW_LIB),$(BUILD)/prx_top/partition/prx_channel_slow.lib)" \
	  $(call layout,flow/flat_top_estimate.tcl,$(FLAT_DIR)/prx_top_estimate.log) > /dev/null
	@$(call check_log,$(FLAT_DIR)/prx_top_estimate.log)

# $(call flat_run,MODE,CORNER,OUTPUT FOLDER,SDC,TOP NETLIST,TOP SPEF,PARTITION NETLIST,PARTITION SPEF)
# The verdict file is removed first, so that a session that stops early leaves none.
define flat_run
mkdir -p $(strip $(3)); rm -f $(strip $(3))/$(1)_$(2).verdict; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(strip $(4)) FLAT_TOP_NETLIST=$(strip $(5)) FLAT_TOP_SPEF=$(strip $(6)) \
  FLAT_CHANNEL_NETLIST=$(strip $(7)) FLAT_CHANNEL_SPEF=$(strip $(8)) FLAT_TECH_LEF=$(FLAT_TECH_LEF) \
  FLAT_CELL_LEFS="$(FLAT_CELL_LEFS)" FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_REPORT=$(strip $(3))/$(1)_$(2).rpt FLAT_VERDICT=$(strip $(3))/$(1)_$(2).verdict \
  $(call layout,flow/flat_timing.tcl,$(strip $(3))/$(1)_$(2).log) > /dev/null 2>&1; \
test -s $(strip $(3))/$(1)_$(2).verdict || echo "FAIL $(1) $(2): no result, see $(strip $(3))/$(1)_$(2).log" \
  > $(strip $(3))/$(1)_$(2).verdict
endef

# The sign-off run must have read the routed partition that the flow holds now, or its
# parasitics belong to another layout.
define flat_partition_current
recorded=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' \
  $(FLAT_CHANNEL_RUN)/report.json $(FLAT_CHANNEL_DEF) 2>/dev/null); \
current=$$(sha256sum $(FLAT_CHANNEL_DEF) 2>/dev/null | cut -c1-64); \
if [ -n "$$recorded" ] && [ "$$recorded" = "$$current" ]; then \
  echo "PASS partition: the sign-off run read $(FLAT_CHANNEL_DEF) as it is now"; \
else \
  echo "FAIL partition: the sign-off run read $(FLAT_CHANNEL_DEF) at $${recorded:-nothing}, now $${current:-missing}"; \
fi > $(1)
endef

FLAT_VERDICTS = $(FLAT_DIR)/partition.verdict \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).verdict))
flat-timing: $(if $(FLAT_TOP_DB),$(FLAT_DIR)/prx_top_estimate.spef)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_partition_current,$(FLAT_DIR)/partition.verdict)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner),$(FLAT_DIR),\
	  constraints/prx_top_$(mode).sdc,$(FLAT_TOP_NETLIST),$(call flat_top_spef,$(corner)),$(FLAT_CHANNEL_NETLIST),\
	  $(FLAT_CHANNEL_SPEF_DIR)/$(corner).spef);))
	@$(if $(FLAT_TOP_DB),echo "$(FLAT_TOP_NOTE)")
	@cat $(FLAT_VERDICTS)
	@cat $(FLAT_VERDICTS) | awk '/^PASS/ {pass++} /^FAIL/ {fail++} END {printf "%d passed, %d failed\n", pass, fail; exit fail > 0}'

# Bad inputs: a 677.6 ps clock cut to 600 ps must fail, with the setup WNS of mode func at SS
# exactly 77.6 ps below the real clock's, and a missing partition SPEF must fail.
FLAT_TEST := $(FLAT_DIR)/test
flat-timing-test: $(if $(FLAT_TOP_DB),$(FLAT_DIR)/prx_top_estimate.spef)
	@rm -rf $(FLAT_TEST) && mkdir -p $(FLAT_TEST)/sdc
	@sed 's/^set clk_period 677.6$$/set clk_period 600.0/' constraints/prx_top.sdc > $(FLAT_TEST)/sdc/prx_top.sdc
	@cp constraints/prx_top_func.sdc $(FLAT_TEST)/sdc/
	@grep -q '^set clk_period 600.0$$' $(FLAT_TEST)/sdc/prx_top.sdc
	@$(call flat_run,func,SS,$(FLAT_TEST)/real,constraints/prx_top_func.sdc,$(FLAT_TOP_NETLIST),\
	  $(call flat_top_spef,SS),$(FLAT_CHANNEL_NETLIST),$(FLAT_CHANNEL_SPEF_DIR)/SS.spef)
	@$(call flat_run,func,SS,$(FLAT_TEST)/fast_clock,$(FLAT_TEST)/sdc/prx_top_func.sdc,$(FLAT_TOP_NETLIST),\
	  $(call flat_top_spef,SS),$(FLAT_CHANNEL_NETLIST),$(FLAT_CHANNEL_SPEF_DIR)/SS.spef)
	@$(call flat_run,func,SS,$(FLAT_TEST)/no_spef,constraints/prx_top_func.sdc,$(FLAT_TOP_NETLIST),\
	  $(call flat_top_spef,SS),$(FLAT_CHANNEL_NETLIST),$(FLAT_TEST)/missing.spef)
	@cat $(FLAT_TEST)/real/func_SS.verdict $(FLAT_TEST)/fast_clock/func_SS.verdict $(FLAT_TEST)/no_spef/func_SS.verdict
	@grep -q '^FAIL' $(FLAT_TEST)/fast_clock/func_SS.verdict || { echo "FAIL test: the 600 ps clock passed"; exit 1; }
	@grep -q '^FAIL' $(FLAT_TEST)/no_spef/func_SS.verdict || { echo "FAIL test: the missing SPEF passed"; exit 1; }
	@real=$$(sed -n 's/.*setup WNS \([-0-9.]*\) .*/\1/p' $(FLAT_TEST)/real/func_SS.verdict); \
	fast=$$(sed -n 's/.*setup WNS \([-0-9.]*\) .*/\1/p' $(FLAT_TEST)/fast_clock/func_SS.verdict); \
	awk -v real="$$real" -v fast="$$fast" 'BEGIN { if (real == "" || fast == "") { print "FAIL test: no setup WNS"; exit 1 } \
	  step = real - fast; printf "setup WNS %.1f ps at 677.6 ps, %.1f ps at 600 ps: %.1f ps lower\n", real, fast, step; \
	  if (step < 76.6 || step > 78.6) { print "FAIL test: the WNS did not follow the period"; exit 1 } \
	  print "PASS test: both bad inputs fail" }'

# IR drop at 1.25 times peak power, from each level's sign-off report
IR_DIR := $(BUILD)/ir
IR_PARTITION_REPORT ?= $(FLAT_CHANNEL_RUN)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/prx_top/report.json

.PHONY: ir-report ir-report-test
ir-report:
	@mkdir -p $(IR_DIR)
	@python3 flow/ir_report.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) > $(IR_DIR)/ir_report.txt; \
	  status=$$?; cat $(IR_DIR)/ir_report.txt; exit $$status

# Test copies of the partition's report with IR and power figures written in. The base case
# (0.6% and 1.2%) must pass, the same with the partition's figure removed or doubled must fail.
# $(call ir_case,OUTPUT,NAME,SETTINGS AS JSON,FIGURE TO REMOVE)
define ir_case
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["name"] = sys.argv[3]; \
  report["figures"].update(json.loads(sys.argv[4])); [report["figures"].pop(key, None) for key in sys.argv[5:]]; \
  json.dump(report, open(sys.argv[2], "w"), indent=1)' $(IR_PARTITION_REPORT) $(1) $(2) '$(3)' $(4)
endef

comma := ,
IR_TEST := $(IR_DIR)/test
ir-report-test:
	@rm -rf $(IR_TEST) && mkdir -p $(IR_TEST)
	@$(call ir_case,$(IR_TEST)/partition.json,prx_channel,{"ir_drop_pct": 0.6$(comma) "ir_drop_mv": 4.2$(comma) "power_mw": 60.0})
	@$(call ir_case,$(IR_TEST)/top.json,prx_top,{"ir_drop_pct": 1.2$(comma) "ir_drop_mv": 8.4$(comma) "power_mw": 520.0})
	@$(call ir_case,$(IR_TEST)/removed.json,prx_channel,{"power_mw": 60.0},ir_drop_pct ir_drop_mv)
	@$(call ir_case,$(IR_TEST)/doubled.json,prx_channel,{"ir_drop_pct": 1.2$(comma) "ir_drop_mv": 8.4$(comma) "power_mw": 60.0})
	@echo "base case"; python3 flow/ir_report.py --partition $(IR_TEST)/partition.json --top $(IR_TEST)/top.json \
	  || { echo "FAIL test: the base case failed"; exit 1; }
	@echo "partition figure removed"; ! python3 flow/ir_report.py --partition $(IR_TEST)/removed.json \
	  --top $(IR_TEST)/top.json || { echo "FAIL test: the removed figure passed"; exit 1; }
	@echo "partition figure doubled"; ! python3 flow/ir_report.py --partition $(IR_TEST)/doubled.json \
	  --top $(IR_TEST)/top.json || { echo "FAIL test: the doubled figure passed"; exit 1; }
	@echo "PASS test: the base case passes, the removed and doubled figures fail"
