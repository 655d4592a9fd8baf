# Eeklo-PRX build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE
FORCE:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Stages are redone when the content of their inputs changes, not their dates. A stamp holds the
# inputs' checksums and the stage's settings, and is rewritten only when these differ.
# $(call content_stamp,STAMP,INPUT FILES,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	$$(shell mkdir -p $$(@D))$$(file >$$@.settings,$(3))
	@{ sha256sum $(2); cat $$@.settings; } > $$@.new; rm -f $$@.settings
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "changed inputs: $$@"; fi
endef

# $(call check_log,LOG) fails a stage whose log holds a tool error
check_log = ! grep -E '$(LOG_ERRORS)' $(1)

include flow/channel/channel.mk
include flow/channel/route.mk

# Top level
# The top's flow joins here with its own make include.
-include flow/top/top.mk
include flow/verify.mk
include flow/flat.mk
include flow/handoff.mk
include flow/strip.mk
include flow/polarity.mk
include flow/loop.mk

all: channel

# The top testbench as the top's sign-off configuration runs it: the locked bench with one line
# changed, the CTRL read-back mask of its registers run, which takes line_invert (bit 6) since
# release 1.2. The patch is the whole change; tb/ stays as locked.
TOP_BENCH_PATCH := tests/bench_changes/prx_top_tb_ctrl_mask.patch
$(eval $(call content_stamp,build/bench/prx_top_tb.stamp,tb/prx_top_tb.sv $(TOP_BENCH_PATCH),))
build/bench/prx_top_tb.sv: build/bench/prx_top_tb.stamp
	cp tb/prx_top_tb.sv $@.new
	patch -s --no-backup-if-mismatch $@.new < $(TOP_BENCH_PATCH)
	mv $@.new $@

.PHONY: top-bench
top-bench: build/bench/prx_top_tb.sv

# Release run: every level to GDS, the sign-off command on each, and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Study of the locked top bench's workload run (record workload_cause): scratch copies of release
# 1.0 and of this commit, built as the sign-off command builds benches, in build/workload_study.
# Three runs side by side and one build at a time keep it to four threads. Not part of the
# sign-off or of CI.
.PHONY: workload-study workload-study-test
workload-study:
	python3 scripts/workload_study.py --jobs 3

workload-study-test:
	python3 scripts/workload_study.py --parser-test
