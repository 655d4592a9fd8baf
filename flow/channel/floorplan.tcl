# Floorplan of the channel partition

set stage_input $::env(CH_BUILD)/1_synth.v
source flow/channel/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Outline
# The core holds the standard cells of the netlist, grown by the scan swap (each DFFHQNxN
# becomes the wider SDFHxN) and by an allowance for the clock tree and repair, plus the three
# SRAMs, at the planned utilization:
#   core area = ((cells + scan growth) * (1 + TREE_ALLOWANCE) + macros) / CORE_UTILIZATION
# The die keeps CORE_ASPECT_RATIO (height over width) with a margin of CORE_MARGIN on every side.
# With the 37,000 cells planned this gives about 6,000 um2 of cells and 1,755 um2 of SRAM, so a
# core of about 11,750 um2, near 95 um by 124 um.
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $::env(TREE_ALLOWANCE))}]
set core_area [expr {($planned_cells + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
set margin $::env(CORE_MARGIN)

puts [format "outline: cells %.1f um2, scan growth %.1f um2, planned cells %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $planned_cells $macro_area]
puts [format "outline: formula gives core %.3f x %.3f um (%d sites, %d rows)" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $sites $rows]

# The outline is fixed at RTL freeze
if {[info exists ::env(FROZEN_SITES)] && $::env(FROZEN_SITES) ne ""} {
  set sites $::env(FROZEN_SITES)
  set rows $::env(FROZEN_ROWS)
}
set planned_share [expr {100.0 * ($planned_cells + $macro_area) / ($sites * $site_width * $rows * $row_height)}]
puts [format "outline: core %.3f x %.3f um (%d sites, %d rows), planned utilization %.1f%%" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $sites $rows $planned_share]

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/channel/macros.tcl
source flow/channel/pins.tcl
source flow/channel/scan_swap.tcl

# Taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source flow/channel/pdn.tcl

# Reports and database
set core [$block getCoreArea]
set report [open $::env(CH_REPORTS)/2_floorplan.rpt w]
puts $report [format "core_um %.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
puts $report [format "synth_cell_area_um2 %.2f" $cell_area]
puts $report [format "scan_growth_um2 %.2f" $scan_growth]
puts $report [format "planned_cell_area_um2 %.2f" $planned_cells]
puts $report [format "macro_area_um2 %.2f" $macro_area]
close $report

write_db $::env(CH_BUILD)/2_floorplan.odb
write_def $::env(CH_BUILD)/2_floorplan.def
