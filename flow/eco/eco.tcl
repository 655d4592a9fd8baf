# Line polarity ECO on the release's detailed-routed partition

set stage_input $::env(ECO_START_DB)
set tree_built 1
source flow/channel/corners.tcl
source flow/channel/timing_summary.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(CH_REPORTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Fillers, where the start has them
set count_before [llength [$block getInsts]]
remove_fillers
puts "eco: [expr {$count_before - [llength [$block getInsts]]}] fillers removed"

# Release timing on the same extraction, for the comparison
extract_parasitics -ext_model_file $rules -for_timing
write_timing_summary 5_3_eco_start

# Slack that the ECO must keep: the flow's margins, or a picosecond under the release's own
# slack where the release ends closer to them
set setup_floor $::env(SETUP_SLACK_MARGIN)
set hold_floor $::env(HOLD_SLACK_MARGIN)
set setup_aim 1e9
foreach corner {slow fast} {
  set setup_floor [expr {min($setup_floor, floor([worst_slack -max -corner $corner] - 1))}]
  set hold_floor [expr {min($hold_floor, floor([worst_slack -min -corner $corner] - 1))}]
  set setup_aim [expr {min($setup_aim, floor([worst_slack -max -corner $corner] - 1))}]
}
puts "eco: slack to keep $setup_floor ps setup, $hold_floor ps hold; setup repair aims at $setup_aim ps"

# Every cell of the release stays where it is
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked [$inst getName]
  }
}

# Patch
global_route -start_incremental
source $::env(ECO_PATCH)
set touched_nets {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}

# Logic left with no load, repeatedly. Only combinational cells go; a register, clock gate or
# macro without loads would be a fault of the patch.
set removed 0
set queue $eco_old_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue end]]
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set touched_nets [$net getName] 1
    continue
  }
  if {$driver eq "NULL"} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram|TAPCELL)} $master]} {
    error "eco: $master [$driver getName] is left with no load on [$net getName]"
  }
  set outputs_loaded 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          incr outputs_loaded
        }
      }
      incr outputs_loaded [llength [$other getBTerms]]
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$outputs_loaded > 0} {
    continue
  }
  odb::dbInst_destroy $driver
  incr removed
  if {[llength [$net getITerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
puts "eco: $removed cells removed, the patch expects $eco_removed_cells"
if {$removed != $eco_removed_cells} {
  error "eco: $removed cells left with no load, against $eco_removed_cells in the patch report"
}

# New registers become scan flops of the same drive, rebuilt as the scan swap does
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {name clock_source} $eco_new_registers {
  set inst [$block findInst $name]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

# Places of the new cells: each at the mean of the pins that it connects to, repeated so that
# cells that only meet other new cells settle between them
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set die [$block getDieArea]
set places {}
foreach name $eco_new_cells {
  dict set places $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $eco_new_cells {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock of each new register: the nearest leaf of the tree below its source that drives flops.
# A source is the clock port, or a clock gate whose own tree is searched.
foreach {name clock_source} $eco_new_registers {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  if {[$block findBTerm $clock_source] ne "NULL"} {
    set nets [list [[$block findBTerm $clock_source] getNet]]
  } else {
    set nets [list [[[$block findInst $clock_source] findITerm GCLK] getNet]]
  }
  set best_net NULL
  set best_distance -1
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK" && $load ne $inst} {
        lassign [pin_centre $iterm] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best_net $net
        }
      }
    }
  }
  if {$best_net eq "NULL"} {
    error "eco: no clock leaf with flops below $clock_source"
  }
  [$inst findITerm CLK] connect $best_net
  dict set touched_nets [$best_net getName] 1
  puts "eco: $name clocked by [$best_net getName], [ord::dbu_to_microns $best_distance] um from its nearest sink"
}

# Scan: each new register joins the chain link (P, F) that it lengthens least, between P's
# output and F's shift input. F's shift input net is kept on the new flop, with any hold
# buffers that it has, and F then shifts from the new flop. SE takes F's own scan enable net.
set links {}
foreach flop [$block getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]] || [lsearch -exact [dict keys $eco_new_registers] [$flop getName]] >= 0} {
    continue
  }
  set net [[$flop findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match SDFH* [[$driver_inst getMaster] getName]]} {
      lappend links [list $driver_inst $flop]
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver_inst getMaster] getName]]} {
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
}
foreach {name clock_source} $eco_new_registers {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  set best {}
  set best_cost -1
  foreach link $links {
    lassign $link previous following
    lassign [pin_centre [$previous findITerm QN]] previous_x previous_y
    lassign [pin_centre [$following findITerm SI]] following_x following_y
    set cost [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($x - $following_x) + abs($y - $following_y)
      - abs($previous_x - $following_x) - abs($previous_y - $following_y)}]
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best $link
    }
  }
  lassign $best previous following
  set shift_in [[$following findITerm SI] getNet]
  [$following findITerm SI] disconnect
  [$inst findITerm SI] connect $shift_in
  [$following findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$following findITerm SE] getNet]
  foreach pin {SI SE} {
    dict set touched_nets [[[$inst findITerm $pin] getNet] getName] 1
  }
  puts "eco: $name joins the chain between [$previous getName] and [$following getName],\
    [ord::dbu_to_microns $best_cost] um longer"
}

# Chain report, in the scan stitch's format, traced from each scan output back to its input
set report [open $reports/eco_scan_chains.rpt w]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "eco: chain $chain is broken at [$net getName]"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set members [linsert $members 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "eco: chain $chain passes [[$driver getMaster] getName] [$driver getName]"
    }
  }
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

# Legal places for the new cells; the release's cells are locked
global_connect
detailed_placement
check_placement -verbose
foreach name $unlocked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Routing of the nets whose pins changed
set rerouted 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched_nets] nets touched, $rerouted routed wires removed"
global_route -end_incremental
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_3_eco_antenna.rpt

extract_parasitics -ext_model_file $rules -for_timing
write_timing_summary 5_3_eco_route

# Repair with new cells only. The release's cells are locked and marked dont_touch, so that
# repair buffers and sizes only the cells of the patch and its own, and routes only their nets.
foreach name $unlocked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
set new_cells [dict create {*}[concat {*}[lmap name $eco_new_cells {list $name 1}]]]
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "eco: $kept cells of the release kept as they are through repair"
file delete -force $reports/5_3_eco_repair_drc.rpt
source $::env(ROUTED_REPAIR_HOOK)
# Setup repair aims a picosecond under the release's own slack, so that the ECO costs the
# release little of it. Hold repair aims just under 0 ps, which pads no endpoint that meets hold: any positive margin
# had the repair pad over 600 of the release's endpoints (632 buffers at a margin of 9 ps, when
# no endpoint was under it). The floor is checked once the repair is done.
routed_repair $rules $setup_aim -0.01 $reports/5_3_eco_repair_drc.rpt
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach name $unlocked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
check_antennas -report_file $reports/5_3_eco_antenna.rpt

extract_parasitics -ext_model_file $rules -for_timing
write_timing_summary 5_3_eco

# Router markers left by the last routing, and slack against the floors
set markers 0
foreach drc_report [list $reports/5_3_eco_drc.rpt $reports/5_3_eco_repair_drc.rpt] {
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {violation type} [read $report]]
    close $report
  }
}
set summary [open $reports/5_3_eco_summary.rpt a]
puts $summary "route_drc_markers $markers"
close $summary
if {$markers > 0} {
  error "eco: $markers router violations left"
}
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < $setup_floor} {
    error "eco: setup slack [format %.1f [worst_slack -max -corner $corner]] ps at $corner, under $setup_floor ps"
  }
  if {[worst_slack -min -corner $corner] < $hold_floor} {
    error "eco: hold slack [format %.1f [worst_slack -min -corner $corner]] ps at $corner, under $hold_floor ps"
  }
}

write_db $::env(CH_BUILD)/5_3_eco.odb
write_def $::env(CH_BUILD)/5_3_eco.def
