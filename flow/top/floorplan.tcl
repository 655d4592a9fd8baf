# prx_top floorplan: partition row, strip, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PARTITION_LEF)
read_verilog $::env(TOP_NETLIST)
link_design prx_top
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Partition outline
set partition [$db findMaster prx_channel]
set width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]

# Partition pitch
# Each partition origin lies on an 8.64 um grid, the least common multiple of the track pitches of
# M1 to M9 and the site width, so that every copy sees the same tracks and the same M7 power straps.
# The channel is what the pitch leaves beside the partition, at least 1.36 um and so at most 10 um.
set grid 8.64
set pitch [expr {ceil(($width + 1.36) / $grid - 1e-6) * $grid}]
set channel [expr {$pitch - $width}]
if {$channel > 10.0} {
  error "channel of $channel um exceeds 10 um"
}
set die_width [expr {7 * $pitch + $width}]

# Strip height
# The strip holds the top's own cells and the buses to the partitions. Its height is the larger
# of two. The cells' area after the scan swap (SDFH for DFFHQN), plus 15% for the clock tree and
# repair, at TOP_STRIP_UTILIZATION of the strip gives one.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
set cell_height [expr {($cell_area + $scan_growth) * 1.15 / $::env(TOP_STRIP_UTILIZATION) / $die_width}]

# Every net between a partition and the strip's logic runs along the strip towards the centre,
# so the nets of the four western partitions cross the strip beside it. M4 and M6 carry them at
# TOP_ROUTING_SHARE of their tracks (20.8 and 15.6 a micron).
set partition_nets {}
for {set n 0} {$n < 4} {incr n} {
  foreach iterm [[$block findInst u_channel_$n] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend partition_nets [$net getName]
        break
      }
    }
  }
}
set partition_nets [lsort -unique $partition_nets]
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set wire_height [expr {[llength $partition_nets] / $tracks_per_micron / $::env(TOP_ROUTING_SHARE)}]

set strip_rows [expr {int(ceil(max($cell_height, $wire_height) / $row_height))}]
# The outline is frozen: the strip keeps the rows fixed at RTL freeze, and the estimate above is
# only reported beside them
if {[info exists ::env(TOP_STRIP_ROWS)] && $::env(TOP_STRIP_ROWS) ne ""} {
  puts [format "floorplan: strip estimate %d rows, frozen at %d" $strip_rows $::env(TOP_STRIP_ROWS)]
  set strip_rows $::env(TOP_STRIP_ROWS)
}
set strip_height [expr {$strip_rows * $row_height}]

# Sample band and gaps
# Four rows along the south edge hold the buffers of the 864 sample ports, below the pins they
# serve. Four empty rows then give the router room to reach the partitions' south pins, and four
# more their north pins below the strip.
set band_top [expr {4 * $row_height}]
set gap [expr {4 * $row_height}]
set south_margin [expr {$band_top + $gap}]
set strip_bottom [expr {$south_margin + ceil($height / $row_height) * $row_height + $gap}]
set die_height [expr {$strip_bottom + $strip_height}]
puts [format "floorplan: partition %.3f x %.3f um, pitch %.3f, channel %.3f um" $width $height $pitch $channel]
puts [format "floorplan: top cells %.1f um2, scan growth %.1f um2, height for cells %.2f um" \
  $cell_area $scan_growth $cell_height]
puts [format "floorplan: %d nets from the western partitions, height for wires %.2f um" \
  [llength $partition_nets] $wire_height]
puts [format "floorplan: strip %d rows (%.3f um)" $strip_rows $strip_height]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $::env(TOP_PLATFORM_DIR)/openRoad/make_tracks.tcl

# Partitions, west to east
for {set n 0} {$n < 8} {incr n} {
  place_macro -macro_name u_channel_$n -location "[expr {$n * $pitch}] $south_margin" -orientation R0 -exact
  [$block findInst u_channel_$n] setPlacementStatus FIRM
}

# Rows only in the sample band and the strip
set band_top_dbu [expr {round($band_top * $dbu)}]
set strip_bottom_dbu [expr {round($strip_bottom * $dbu)}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $band_top_dbu && $y < $strip_bottom_dbu} {
    odb::dbRow_destroy $row
  }
}

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
replace_scan_flops

write_db $::env(TOP_RESULTS)/1_floorplan.odb
write_def $::env(TOP_RESULTS)/1_floorplan.def
