# Fill and the final database of the ECO

set stage_input $::env(CH_BUILD)/5_3_eco.odb
set tree_built 1
source flow/channel/corners.tcl
source flow/channel/timing_summary.tcl
set reports $::env(CH_REPORTS)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database, netlist and reports
write_db $::env(CH_BUILD)/6_final.odb
write_def $::env(CH_BUILD)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(CH_BUILD)/6_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_timing_summary 6_final

# Router markers of the ECO stage
set summary [open $reports/5_3_eco_summary.rpt]
regexp -line {^route_drc_markers (\d+)} [read $summary] -> markers
close $summary
set summary [open $reports/6_final_summary.rpt a]
puts $summary "route_drc_markers $markers"
close $summary
