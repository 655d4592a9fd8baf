# Synthesis of one level from the variables that tools.mk exports

set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file gives the units (ps, fF), so the macros' views in ns come last.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)

# Registers stay one for one with the source, so the sign-off register check can pair them,
# and every register keeps its polarity for the equivalence check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Build. The partition at high effort, which also builds at medium and keeps the better: with
# release 1.3's timing loop it gave 1.1% less cell area than medium, which keeps the partition
# within its utilization target, and a smaller estimated worst slack before repair. The top at
# the default effort: at high, the routed top missed setup by 92 ps after global route, on the
# strip's paths into the partitions' BIST and scan ports.
if {$top eq "prx_channel"} {
  synthesize -effort high -stages $reports/stages
} else {
  synthesize -stages $reports/stages
}
write_netlist $out

# Reports
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.rpt
report_wns -max > $reports/wns.rpt
report_tns -max >> $reports/wns.rpt
report_results > $reports/results.rpt
