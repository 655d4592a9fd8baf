# Clock tree and timing repair at both corners

set stage_input $::env(CH_BUILD)/3_place.odb
set tree_built 0
source flow/channel/corners.tcl
source flow/channel/timing_summary.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own and clock them well before the
# registers, so their clock pins leave the net here and join the register tree later, each
# through a buffer of its own at the level of the register leaves.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend srams $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# Tree from the north clock pin
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -no_inverters -max_skew $::env(CTS_MAX_SKEW)

# SRAMs on the nearest leaf net that buffers alone join to their former clock net
proc on_tree {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc leaf_nets {block root} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $root} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [on_tree $net $root]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets its own leaf buffer, driven by the net that feeds the nearest register leaf's
# buffer, so it sits at the depth of the register leaves. On the register leaf itself, the
# SRAM's 25 fF clock pin more than doubled that leaf's load: its small buffer gave 75 ps of
# clock slew at TT to the SRAM and its ten registers, and made them 37 ps late at SS.
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
if {$sram_buffer eq "NULL"} {
  error "no master $::env(CTS_SRAM_BUFFER) for the SRAM clock buffers"
}
set index 0
foreach {inst root} $srams {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net [leaf_nets $block $root] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [$inst getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_${index}_clk"]
  set net [odb::dbNet_create $block "clknet_sram_${index}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  # Beside the leaf buffer that it stands in for; detailed placement legalizes it below
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s on %s from %s, leaf buffer %.1f um away" [$inst getName] \
    [$net getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
  incr index
}

# Constraints again, with the port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_summary 4_cts_tree

# Repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports and database
estimate_parasitics -placement
write_timing_summary 4_cts

write_db $::env(CH_BUILD)/4_cts.odb
write_def $::env(CH_BUILD)/4_cts.def
