# Scan flops and chains of the top's own registers
# Synthesis maps every register to DFFHQNx*, whose scan twin SDFHx* keeps QN, so chains invert
# between flops. The chains are cut by clock: three on clk and one on reg_clk.

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc replace_scan_flops {} {
  global db block
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
        error "register [$inst getName] is a [$master getName], which has no scan twin here"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    $inst rename "${name}__replaced"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Registers whose D comes from a port or from the other clock's register, through buffers and
# inverters at most
proc first_stages {registers other} {
  set found {}
  foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
          lappend found [$inst getName]
        }
        break
      }
      set source [$driver getInst]
      if {[$source getName] in $other} {
        lappend found [$inst getName]
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        break
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return $found
}

# One chain: out along the upper half of its flops, then back along the lower half, both from
# the end of its span nearer to its pins, so it starts and ends near them. A chain that spans the
# middle of the die starts from one end and never zigzags across the centre, where a hop back and
# forth for every flop would fill the centre's tracks.
proc order_chain {flops pin_x} {
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set start [expr {abs($west - $pin_x) <= abs($east - $pin_x) ? $west : $east}]
  set ys [lsort -real [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set upper {}
  set lower {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set away [expr {abs($x - $start)}]
    if {$y >= $middle} {
      lappend upper [list $away $inst]
    } else {
      lappend lower [list $away $inst]
    }
  }
  set upper [lmap item [lsort -real -index 0 $upper] {lindex $item 1}]
  set lower [lmap item [lsort -real -decreasing -index 0 $lower] {lindex $item 1}]
  return [concat $upper $lower]
}

proc port_x {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# The RTL ties the top's scan outputs low, through buffers from one tie cell. Once an output
# leaves its net, every buffer or tie that then drives nothing is removed, back to the tie, so no
# stray net keeps the port's name.
proc remove_unloaded {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF)} $master]} {
      return
    }
    set input NULL
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

proc stitch_chain {chain scan_in scan_out avoid_last} {
  global block
  if {[[lindex $chain end] getName] in $avoid_last} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $chain $i]
      if {[$inst getName] ni $avoid_last} {
        set chain [lreplace $chain $i $i]
        lappend chain $inst
        break
      }
    }
  }
  set previous [port_net $scan_in]
  foreach inst $chain {
    connect_pin $inst SI $previous
    set iterm [$inst findITerm QN]
    set previous [$iterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $iterm connect $previous
    }
  }
  set bterm [$block findBTerm $scan_out]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    remove_unloaded $tied
  }
  $bterm connect $previous
  puts "scan: chain $scan_in to $scan_out, [llength $chain] flops"
}

# Registers of the top on one clock, partitions left out
proc clock_registers {clock} {
  global block
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![[$inst getMaster] isBlock]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc synchronizer_first_stages {} {
  set core [clock_registers clk]
  set register [clock_registers reg_clk]
  concat [first_stages $core [lmap inst $register {$inst getName}]] \
    [first_stages $register [lmap inst $core {$inst getName}]]
}

proc stitch_scan_chains {} {
  global block
  set domains {}
  foreach clock {clk reg_clk} {
    set flops [clock_registers $clock]
    foreach inst $flops {
      if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        error "register [$inst getName] on $clock is no scan flop"
      }
    }
    dict set domains $clock $flops
  }
  set avoid [synchronizer_first_stages]

  # clk: three chains over the west, middle and east thirds
  set by_x [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [$inst getLocation] 0] $inst}]]
  set count [llength $by_x]
  foreach k {0 1 2} {
    set part [lrange $by_x [expr {$k * $count / 3}] [expr {($k + 1) * $count / 3 - 1}]]
    set bit [expr {33 + $k}]
    set chain [order_chain [lmap item $part {lindex $item 1}] [port_x "scan_in\[$bit\]"]]
    stitch_chain $chain "scan_in\[$bit\]" "scan_out\[$bit\]" $avoid
  }

  # reg_clk: one chain
  set chain [order_chain [dict get $domains reg_clk] [port_x "scan_in\[32\]"]]
  stitch_chain $chain "scan_in\[32\]" "scan_out\[32\]" $avoid
}

# Loads of a net reached through buffers and inverters, which repair may put into a chain
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loads [concat $loads [chain_loads [$output getNet]]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

# Each chain is traced from its scan_in to its scan_out, and every scan flop must lie on one
proc check_scan_chains {report} {
  global block
  set out [open $report w]
  set seen {}
  set failures {}
  set first_stages [synchronizer_first_stages]
  foreach bit {32 33 34 35} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set count 0
    set end ""
    set last ""
    while {$net ne "NULL"} {
      set loads [chain_loads $net]
      set flops {}
      set ports {}
      foreach load $loads {
        lassign $load kind item
        if {$kind eq "flop"} {
          lappend flops $item
        } elseif {[string match "scan_out*" $item]} {
          lappend ports $item
        }
      }
      if {[llength $flops] == 0} {
        set end [lindex $ports 0]
        break
      }
      if {[llength $flops] > 1} {
        lappend failures "chain $bit forks at [$net getName] into [join [lmap f $flops {$f getName}]]"
        break
      }
      set inst [lindex $flops 0]
      if {[dict exists $seen [$inst getName]]} {
        lappend failures "chain $bit meets [$inst getName] twice"
        break
      }
      dict set seen [$inst getName] $bit
      set last [$inst getName]
      incr count
      set net [[$inst findITerm QN] getNet]
    }
    if {$last in $first_stages} {
      lappend failures "chain $bit ends on the synchronizer first stage $last"
    }
    if {$end ne "scan_out\[$bit\]"} {
      lappend failures "chain $bit ends at '$end' instead of scan_out\[$bit\]"
    }
    puts $out "chain $bit: $count flops, scan_in\[$bit\] to $end, last flop $last"
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      lappend failures "scan flop [$inst getName] is on no chain"
    }
  }
  foreach failure $failures {
    puts $out "FAIL $failure"
  }
  close $out
  if {[llength $failures]} {
    error "scan chains: [llength $failures] faults, see $report"
  }
}
