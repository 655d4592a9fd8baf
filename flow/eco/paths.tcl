# Worst endpoints of a final partition database: setup at the slow corner, hold at the fast one

set stage_input $::env(PATHS_DB)
set tree_built 1
source flow/channel/corners.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

report_checks -path_delay max -corner slow -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -format end -digits 1 > $::env(PATHS_OUT).setup
report_checks -path_delay min -corner fast -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -format end -digits 1 > $::env(PATHS_OUT).hold
report_checks -path_delay max -corner slow -digits 1 -format full_clock_expanded >> $::env(PATHS_OUT).setup
report_checks -path_delay min -corner fast -digits 1 -format full_clock_expanded >> $::env(PATHS_OUT).hold
