# Release 1.2's hand-off views: the ECO's partition and release 1.1's top, whose database the ECO
# keeps, read back together as in the release's own hand-off (flow/handoff.mk)

ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_LOGS := $(ECO_VIEWS)/logs
ECO_VIEW_CHECKS := $(ECO_VIEWS)/check
ECO_CH_VIEWS := $(ECO_CH_BUILD)/views

# Each level's final database and libraries by corner. The top sees the ECO's partition through
# the ECO's timing models.
eco_view_build.prx_channel := $(ECO_CH_BUILD)
eco_view_build.prx_top := $(TOP_BUILD)
eco_view_libs.prx_channel.slow := $(SLOW_LIB_FILES)
eco_view_libs.prx_channel.typical := $(TYPICAL_LIB_FILES)
eco_view_libs.prx_channel.fast := $(FAST_LIB_FILES)
eco_view_libs.prx_top.slow := $(call top_cell_libs,SS) $(ECO_VIEWS)/prx_channel_slow.lib
eco_view_libs.prx_top.typical := $(call top_cell_libs,TT) $(ECO_VIEWS)/prx_channel_typical.lib
eco_view_libs.prx_top.fast := $(call top_cell_libs,FF) $(ECO_VIEWS)/prx_channel_fast.lib
eco_view_lefs.prx_channel := $(SC_LEFS) $(MACRO_LEFS)
eco_view_lefs.prx_top := $(TOP_CELL_LEFS) $(ECO_VIEWS)/prx_channel.lef

ECO_VIEW_NETLISTS := $(foreach level,$(VIEW_LEVELS),$(ECO_VIEWS)/$(level).v)
ECO_VIEW_SPEFS := $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(level)_$(corner).spef))
ECO_VIEW_SDCS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(level)_$(mode).sdc))
ECO_VIEW_PARTITION := $(ECO_VIEWS)/prx_channel.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/prx_channel_$(corner).lib)
ECO_VIEW_GDS := $(ECO_VIEWS)/prx_top.gds
ECO_VIEW_FILES := $(ECO_VIEW_NETLISTS) $(ECO_VIEW_SPEFS) $(ECO_VIEW_SDCS) $(ECO_VIEW_PARTITION) $(ECO_VIEW_GDS)

.PHONY: eco-handoff

$(ECO_VIEWS)/prx_channel.v: $(ECO_CH_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/prx_top.v: $(TOP_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/prx_top.gds: $(ECO_TOP_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEW_PARTITION): $(ECO_VIEWS)/%: $(ECO_CH_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Parasitics, one session a level and corner
# $(call eco_view_parasitics,LEVEL,CORNER)
define eco_view_parasitics
$(eval $(call content_stamp,$(ECO_VIEW_LOGS)/$(1)_$(2)_spef.stamp,$(eco_view_build.$(1))/6_final.def flow/view_spef.tcl tools/tools.mk,\
  LIBS=$(eco_view_libs.$(1).$(2)) RULES=$(VIEW_RULES)))

$(ECO_VIEWS)/$(1)_$(2).spef: $(ECO_VIEW_LOGS)/$(1)_$(2)_spef.stamp $(eco_view_libs.$(1).$(2))
	VIEW_DB=$(eco_view_build.$(1))/6_final.odb VIEW_LIBS="$(eco_view_libs.$(1).$(2))" VIEW_RULES=$(VIEW_RULES) VIEW_OUT=$$@ \
	  $$(call layout,flow/view_spef.tcl,$(ECO_VIEW_LOGS)/$(1)_$(2)_spef.log) > /dev/null
	@$$(call check_log,$(ECO_VIEW_LOGS)/$(1)_$(2)_spef.log)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_parasitics,$(level),$(corner)))))

# Constraints, one session a level and mode
# $(call eco_view_constraints,LEVEL,MODE)
define eco_view_constraints
$(eval $(call content_stamp,$(ECO_VIEW_LOGS)/$(1)_$(2)_sdc.stamp,$(eco_view_build.$(1))/6_final.def $(call view_mode_sdc.$(1),$(2)) \
  flow/view_sdc.tcl tools/tools.mk,LIBS=$(foreach corner,$(VIEW_CORNERS),$(eco_view_libs.$(1).$(corner)))))

$(ECO_VIEWS)/$(1)_$(2).sdc: $(ECO_VIEW_LOGS)/$(1)_$(2)_sdc.stamp $(foreach corner,$(VIEW_CORNERS),$(eco_view_libs.$(1).$(corner)) \
  $(ECO_VIEWS)/$(1)_$(corner).spef)
	VIEW_DB=$(eco_view_build.$(1))/6_final.odb VIEW_SDC=$(firstword $(call view_mode_sdc.$(1),$(2))) \
	  VIEW_SLOW_LIBS="$(eco_view_libs.$(1).slow)" VIEW_TYPICAL_LIBS="$(eco_view_libs.$(1).typical)" \
	  VIEW_FAST_LIBS="$(eco_view_libs.$(1).fast)" VIEW_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(ECO_VIEWS)/$(1)_$(corner).spef)" \
	  VIEW_OUT=$$@ $$(call layout,flow/view_sdc.tcl,$(ECO_VIEW_LOGS)/$(1)_$(2)_sdc.log) > /dev/null
	@$$(call check_log,$(ECO_VIEW_LOGS)/$(1)_$(2)_sdc.log)
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call eco_view_constraints,$(level),$(mode)))))

# The views read together, one session a level, mode and corner, as in the release's hand-off
# $(call eco_view_check,LEVEL,MODE,CORNER)
define eco_view_check
mkdir -p $(ECO_VIEW_CHECKS); rm -f $(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).verdict; \
CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(eco_view_lefs.$(1))" CHECK_LIBS="$(eco_view_libs.$(1).$(3))" \
  CHECK_NETLIST=$(ECO_VIEWS)/$(1).v CHECK_DESIGN=$(1) CHECK_SPEF=$(ECO_VIEWS)/$(1)_$(3).spef CHECK_SDC=$(ECO_VIEWS)/$(1)_$(2).sdc \
  CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_VERDICT=$(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).verdict \
  $(call layout,flow/view_check.tcl,$(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).log) > /dev/null 2>&1; \
test -s $(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).verdict || \
  echo "FAIL $(1) $(2) $(3): no result, see $(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).log" > $(ECO_VIEW_CHECKS)/$(1)_$(2)_$(3).verdict
endef

# Every view with its checksum and the commit that built it
eco-handoff: $(ECO_VIEW_FILES)
	@$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call eco_view_check,$(level),$(mode),$(corner));)))
	@cat $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(ECO_VIEW_CHECKS)/$(level)_$(mode)_$(corner).verdict))) > $(ECO_VIEWS)/check.txt
	@{ $(SOURCE_COMMIT) && cd $(ECO_VIEWS) && sha256sum $(notdir $(ECO_VIEW_FILES)); } > $(ECO_VIEWS)/manifest.txt
	@cat $(ECO_VIEWS)/check.txt
	@awk '/^PASS/ {pass++} /^FAIL/ {fail++} END {printf "views: %d files, %d checks passed, %d failed\n", \
	  $(words $(ECO_VIEW_FILES)), pass, fail; exit fail > 0}' $(ECO_VIEWS)/check.txt
