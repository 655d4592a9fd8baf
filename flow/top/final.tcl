# prx_top post-route repair on extracted parasitics (ECO), fill and the final database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
read_db $::env(TOP_RESULTS)/5_2_route.odb
source [file join [file dirname [info script]] tree_constraints.tcl]
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_LAYOUT_DONT_USE)
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)

set reports $::env(TOP_REPORTS)
set rules $::env(TOP_PLATFORM_DIR)/rcx_patterns.rules

# Post-route repair
# Global routes read the clock at the partitions' pins later than the extracted wires do, so hold
# into the partitions, which passed on global routes, can fail once routed: the adc_valid inputs
# missed by up to 8.1 ps at FF in the sign-off run. The repair works on extracted parasitics and
# routes again only the nets that it changes, with the router's thread count fixed as in routing.
extract_parasitics -ext_model_file $rules -for_timing
write_stage_summary 5_3_eco_before
file delete -force $reports/5_3_eco_drc.rpt
source $::env(ROUTED_REPAIR_HOOK)
set_thread_count $::env(TOP_ROUTE_THREADS)
routed_repair $rules $::env(TOP_ECO_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN) $reports/5_3_eco_drc.rpt
set_thread_count $::env(TOP_THREADS)
check_antennas -report_file $reports/5_3_eco_antenna.rpt
write_db $::env(TOP_RESULTS)/5_3_eco.odb
write_def $::env(TOP_RESULTS)/5_3_eco.def

# Fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

# Final database, netlist and reports
write_db $::env(TOP_RESULTS)/6_final.odb
write_def $::env(TOP_RESULTS)/6_final.def
write_verilog -remove_cells $::env(TOP_FILL_CELLS) $::env(TOP_RESULTS)/6_final.v

extract_parasitics -ext_model_file $rules -for_timing
write_stage_summary 6_final

# Router markers left by the last routing: the repair's, where it routed, else detailed routing's
set markers 0
set drc_report $reports/5_2_route_drc.rpt
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set drc_report $reports/5_3_eco_drc.rpt
}
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -line {violation type} [read $report]]
  close $report
}
set summary [open $reports/6_final_summary.rpt a]
puts $summary "route_drc_markers $markers"
puts $summary "route_drc_report [file tail $drc_report]"
close $summary
