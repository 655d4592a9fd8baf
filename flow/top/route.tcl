# prx_top global and detailed routing, to the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
read_db $::env(TOP_RESULTS)/4_cts.odb
source [file join [file dirname [info script]] tree_constraints.tcl]
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_LAYOUT_DONT_USE)

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)

# Global route
# M8 and M9 carry the bump meshes alone. Any overflow stops the stage here.
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
write_stage_summary 5_1_grt_before
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
write_stage_summary 5_1_grt

# Detailed routing starts only with timing within TOP_ROUTE_SLACK_FLOOR of met
# The floor is judged with scan_en and test_mode held as the sign-off modes hold them: both at 0
# for setup and hold, and both at 1 for hold, since shift runs at 10 ns and its setup is not at
# risk. Repair itself saw them free.
set test_ports [get_ports {scan_en test_mode}]
foreach held {0 1} {
  set_case_analysis $held $test_ports
  foreach corner {slow fast} check {-max -min} {
    if {$held == 1 && $check eq "-max"} {
      continue
    }
    set slack [worst_slack $check -corner $corner]
    puts [format "floor: %.1f ps of %s slack at the %s corner with scan_en and test_mode at %d" $slack $check $corner $held]
    if {$slack < -$::env(TOP_ROUTE_SLACK_FLOOR)} {
      error "[format %.1f $slack] ps of $check slack at the $corner corner after global route, with scan_en and test_mode at $held, under the floor of -$::env(TOP_ROUTE_SLACK_FLOOR) ps"
    }
  }
  unset_case_analysis $test_ports
}
write_db $::env(TOP_RESULTS)/5_1_grt.odb

# Antennas
repair_antennas -ratio_margin 10
check_antennas -report_file $reports/5_1_grt_antenna.rpt

# Detailed route
# The thread count is fixed here, because the router's result depends on it.
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_2_route_antenna.rpt
set_thread_count $::env(TOP_THREADS)
write_db $::env(TOP_RESULTS)/5_2_route.odb
write_def $::env(TOP_RESULTS)/5_2_route.def
