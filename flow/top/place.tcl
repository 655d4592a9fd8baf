# prx_top global placement, scan stitching, repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TOP_RESULTS)/2_power.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_LAYOUT_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Global placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# The regions have put every slice and the centre in place. Buffers from repair and the clock tree
# join no group, and legalisation would keep them out of every region, so the regions go here,
# and the FIFO's flops are released.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Scan chains by location
source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains

write_db $::env(TOP_RESULTS)/3_1_global.odb
write_def $::env(TOP_RESULTS)/3_1_global.def

# Port buffers and design rules
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
detailed_placement
check_placement
check_scan_chains $::env(TOP_REPORTS)/3_place_chains.rpt

write_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_RESULTS)/3_place.def
write_verilog $::env(TOP_RESULTS)/3_place.v

source [file join [file dirname [info script]] report.tcl]
