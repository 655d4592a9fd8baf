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

# Slices and centre
# Synthesis keeps the instance path in register names (u_slice_N. and u_centre.), not in gate
# names. The centre is split by function. Its control half holds the register port, the bridge,
# the top's registers, the BIST controller and the reset root and branches, and its event half the
# FIFO and the link, so that the FIFO's own wiring never crosses the centre's middle. The drop
# count register (EV_DROPS) goes with the event half too. It adds both sides' drop trunks in one
# cycle, and from the control half the east trunk's count had to cross the whole event half in
# that cycle, which missed setup by 109 ps at global route. A gate
# belongs to the group of the registers and pins that it drives: it joins the group that most of
# its loads belong to, and this repeats until no gate joins. A partition's inputs count for its
# own slice, the event link's output ports for the event half and the other output ports for the
# control half. A gate that drives both sides, such as an inverter of the request trunk's first
# stage, joins the control half, where the trunks to both sides start.
proc cell_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set member {}
set loads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_slice_(\d+)[./]} $name -> n]} {
    dict set member $name slice_$n
  } elseif {[regexp {^u_centre[./](u_fifo[./]|u_event_link[./]|u_top_regs[./]ev_drops)} $name]} {
    dict set member $name events
  } elseif {[regexp {^u_centre[./]} $name]} {
    dict set member $name control
  } elseif {[regexp {^u_channel_(\d+)$} $name -> n]} {
    dict set member $name slice_$n
  } else {
    set driven {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend driven [[$load getInst] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend driven [expr {[string match ev_* [$bterm getName]] ? "EVENT_PIN" : "CONTROL_PIN"}]
        }
      }
    }
    dict set loads $name $driven
  }
}
dict set member EVENT_PIN events
dict set member CONTROL_PIN control
while {1} {
  set joined {}
  dict for {name driven} $loads {
    set votes {}
    foreach load $driven {
      if {[dict exists $member $load]} {
        dict incr votes [dict get $member $load]
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
      set west [llength [lsearch -all -regexp [dict keys $votes] {^slice_[0-3]$}]]
      set east [llength [lsearch -all -regexp [dict keys $votes] {^slice_[4-7]$}]]
      if {$west && $east} {
        set best control
      }
      lappend joined $name $best
    }
  }
  if {![llength $joined]} {
    break
  }
  foreach {name group} $joined {
    dict set member $name $group
    dict unset loads $name
  }
}
dict unset member EVENT_PIN
dict unset member CONTROL_PIN

# Cell area by group, after the scan swap (SDFH for DFFHQN)
set groups [concat [lmap n {0 1 2 3 4 5 6 7} {string cat slice_ $n}] control events]
foreach group $groups {
  dict set group_area $group 0.0
}
set cell_area 0.0
set scan_growth 0.0
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [cell_area $master]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set growth [expr {[cell_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]] - $area}]
    set area [expr {$area + $growth}]
    set scan_growth [expr {$scan_growth + $growth}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $member [$inst getName]]} {
    dict set group_area [dict get $member [$inst getName]] \
      [expr {[dict get $group_area [dict get $member [$inst getName]]] + $area}]
  } else {
    set free_area [expr {$free_area + $area}]
  }
}

# Strip height
# The strip's height is the larger of two. The cells' area, plus 15% for the clock tree and
# repair, at TOP_STRIP_UTILIZATION of the strip gives one. The other comes from the wires: only
# the trunks and the centre's own nets to the far slices run along the strip. The groups lie in
# the order west slices, control half, event half, east slices, and a net crosses each cut
# between its westmost and eastmost group. Three cuts carry the most: beside the centre on the
# west (slice 3 to the control half), the centre's middle (control to events) and beside the
# centre on the east (events to slice 4). M4 and M6 carry them at TOP_ROUTING_SHARE of their
# tracks (20.8 and 15.6 a micron).
set cell_height [expr {$cell_area * 1.15 / $::env(TOP_STRIP_UTILIZATION) / $die_width}]

proc position {group} {
  switch -- $group {
    control {return 1}
    events {return 2}
  }
  expr {[string index $group end] < 4 ? 0 : 3}
}
set crossing {west 0 middle 0 east 0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $member $name]} {
      lappend places [position [dict get $member $name]]
    }
  }
  if {![llength $places]} {
    continue
  }
  set westmost [tcl::mathfunc::min {*}$places]
  set eastmost [tcl::mathfunc::max {*}$places]
  foreach cut {west middle east} after {0 1 2} {
    if {$westmost <= $after && $eastmost > $after} {
      dict incr crossing $cut
    }
  }
}
set trunk_nets [tcl::mathfunc::max {*}[dict values $crossing]]
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set wire_height [expr {$trunk_nets / $tracks_per_micron / $::env(TOP_ROUTING_SHARE)}]

# Rows frozen with the outline win over this estimate, which is then only reported beside them.
set strip_rows [expr {int(ceil(max($cell_height, $wire_height) / $row_height))}]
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
puts [format "floorplan: top cells %.1f um2 after the scan swap (%.1f um2 of it), height for cells %.2f um" \
  $cell_area $scan_growth $cell_height]
puts [format "floorplan: nets across the strip: %d beside the centre on the west, %d at its middle, %d on the east, height for wires %.2f um" \
  [dict get $crossing west] [dict get $crossing middle] [dict get $crossing east] $wire_height]
puts [format "floorplan: strip %d rows (%.3f um)" $strip_rows $strip_height]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]]

# Bump rows
# The bumps keep their checkerboard whatever the outline, so the strip and the partitions' SRAM
# band north of the last bump row are fed from one side only. The north edge may lie at most
# TOP_BUMP_OVERHANG beyond that row, as far as the top's static IR runs reach.
set bump_pitch [lindex $::env(TOP_BUMP_PITCH) 0]
set bump_origin [lindex $::env(TOP_BUMP_ORIGIN) 1]
set last_row [expr {$bump_origin + floor(($die_height - $bump_origin) / $bump_pitch) * $bump_pitch}]
set overhang [expr {$die_height - $last_row}]
puts [format "floorplan: last bump row at y %.1f um, north edge %.2f um beyond it (at most %.1f)" \
  $last_row $overhang $::env(TOP_BUMP_OVERHANG)]
if {$overhang > $::env(TOP_BUMP_OVERHANG) + 1e-6} {
  error [format "north edge %.2f um beyond the last bump row, over the %.1f um that the IR run covers" \
    $overhang $::env(TOP_BUMP_OVERHANG)]
}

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

# Regions
# Each slice gets the strip's full height over its own partition, and the centre the middle of
# the strip between slices 3 and 4, its control half west of its event half. A region is as wide
# as its cells need at the strip's utilization, except the event half, whose cells are mostly the
# FIFO's flops, set in columns below: it is sized at TOP_EVENT_UTILIZATION, and never reaches
# beyond partition 4, so the centre stays over partitions 3 and 4. Where the centre needs more
# than the middle, slices 3 and 4 move outwards beside it,
# and each slice beyond moves on as far as its inner neighbour pushes it. The placement stage
# places each group inside its region and then removes the regions.
set site_width [expr {double([$site getWidth]) / $dbu}]
proc region_width {group {utilization {}}} {
  global group_area strip_height site_width
  if {$utilization eq ""} {
    set utilization $::env(TOP_STRIP_UTILIZATION)
  }
  set wanted [expr {[dict get $group_area $group] * 1.15 / $utilization / $strip_height}]
  expr {ceil($wanted / $site_width) * $site_width}
}
proc on_sites {x} {
  global site_width
  expr {round($x / $site_width) * $site_width}
}

set control_width [region_width control]
set events_width [region_width events $::env(TOP_EVENT_UTILIZATION)]
set span_west [expr {3 * $pitch}]
set span_east [expr {floor((4 * $pitch + $width) / $site_width + 1e-6) * $site_width}]
set events_width [expr {min($events_width, $span_east - $span_west - $control_width)}]
set centre_width [expr {$control_width + $events_width}]
set centre_west [expr {max([on_sites [expr {($die_width - $centre_width) / 2}]], $span_west)}]
set centre_west [expr {min($centre_west, $span_east - $centre_width)}]
set middle [expr {$centre_west + $control_width}]
dict set region_box control [list $centre_west $middle]
dict set region_box events [list $middle [expr {$centre_west + $centre_width}]]
puts [format "floorplan: event half %.1f um wide, filled to %.0f%% by its cells" $events_width \
  [expr {100.0 * [dict get $group_area events] / $events_width / $strip_height}]]
set limit $centre_west
for {set n 3} {$n >= 0} {incr n -1} {
  set span [region_width slice_$n]
  set east [expr {min([on_sites [expr {$n * $pitch + ($width + $span) / 2}]], $limit)}]
  dict set region_box slice_$n [list [expr {$east - $span}] $east]
  set limit [expr {$east - $span}]
}
set limit [expr {$centre_west + $centre_width}]
for {set n 4} {$n < 8} {incr n} {
  set span [region_width slice_$n]
  set west [expr {max([on_sites [expr {$n * $pitch + ($width - $span) / 2}]], $limit)}]
  dict set region_box slice_$n [list $west [expr {$west + $span}]]
  set limit [expr {$west + $span}]
}

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan.tcl]
replace_scan_flops

# Groups, one a region
set strip_top_dbu [expr {round($die_height * $dbu)}]
foreach group $groups {
  lassign [dict get $region_box $group] west east
  if {$west < -1e-6 || $east > $die_width + 1e-6} {
    error [format "region of %s from x %.3f to %.3f um lies off the die" $group $west $east]
  }
  set region [odb::dbRegion_create $block $group]
  odb::dbBox_create $region [expr {round($west * $dbu)}] $strip_bottom_dbu [expr {round($east * $dbu)}] $strip_top_dbu
  dict set region_group $group [odb::dbGroup_create $region $group]
  puts [format "floorplan: region %-8s x %7.3f to %7.3f um, %6.1f um2 of cells" $group $west $east \
    [dict get $group_area $group]]
}
set grouped 0
dict for {name group} $member {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    [dict get $region_group $group] addInst $inst
    incr grouped
  }
}
puts [format "floorplan: %d cells in regions, %.1f um2 of cells in none" $grouped $free_area]

# Event FIFO in bit columns
# Left to itself, global placement spreads the FIFO's words over its region. Bit B of every word
# gets a column of its own across the event half, from west to east, with the words spread over
# the strip's rows. Each bit's write and read multiplexers then stay in its column, and only the
# word enables and the read selects run along it, all inside the event half. The flops are held
# during global placement and released after it.
set fifo {}
foreach inst [$block getInsts] {
  if {[regexp {^u_centre\.u_fifo\.g_word\\?\[(\d+)\\?\]\.word\\?\[(\d+)\\?\]} [$inst getName] -> word bit]} {
    lappend fifo [list $word $bit $inst]
  }
}
if {[llength $fifo] == 0} {
  error "no event FIFO flops (u_centre.u_fifo.g_word\[K\].word\[B\]) in the netlist"
}
set words [expr {[tcl::mathfunc::max {*}[lmap item $fifo {lindex $item 0}]] + 1}]
set bits [expr {[tcl::mathfunc::max {*}[lmap item $fifo {lindex $item 1}]] + 1}]
set column [expr {$events_width / $bits}]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
foreach item $fifo {
  lassign $item word bit inst
  set row [expr {int(($word + 0.5) * $strip_rows / $words)}]
  set flop_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [on_sites [expr {$middle + ($bit + 0.5) * $column - $flop_width / 2}]]
  set y [expr {$strip_bottom_dbu + $row * [$site getHeight]}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [expr {round($x * $dbu)}] $y
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: event FIFO of %d words by %d bits in columns of %.2f um" $words $bits $column]

write_db $::env(TOP_RESULTS)/1_floorplan.odb
write_def $::env(TOP_RESULTS)/1_floorplan.def
