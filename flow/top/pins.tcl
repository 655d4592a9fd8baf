# prx_top pins

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set centre [expr {double([$die xMax]) / $dbu / 2}]

# Ports wired to one partition pin
# Samples and the partitions' own scan chains go on the die edge next to the partition pin they
# feed, on its layer, so each is a straight wire across the margin and lanes keep their order.
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  if {[$box yMin] <= [[$inst getBBox] yMin]} {
    set y 0
  } else {
    set y $die_top
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location "$x $y" -force_to_die_boundary
  lappend placed [$bterm getName]
}

# Pins at the centre of the north edge
# The event word's data bits stand over the FIFO's bit columns, from west to east, so that each
# bit goes straight up from its column to its pin. The clock, the core reset and the link's
# handshake, whose budget is the tightest, enter at the middle. The register port fills the west
# half of the centre's edge evenly and the test and BIST pins the east half. Where two pins would
# come closer than the pin pitch, the eastern one moves on.
proc ports {pattern} {
  lsort -dictionary [lmap bterm [get_ports $pattern] {get_full_name $bterm}]
}

proc spread {names west east} {
  set step [expr {($east - $west) / [llength $names]}]
  set index 0
  lmap name $names {
    list [expr {$west + ([incr index] - 0.5) * $step}] $name
  }
}

set event_data [ports ev_data*]
set wanted [spread $event_data $centre_west [expr {$centre_west + $centre_width}]]
foreach name [concat [ports clk] [ports rst_n] [ports ev_valid] [ports ev_ready]] {
  lappend wanted [list $centre $name]
}
set register_port [concat [ports reg_clk] [ports reg_rst_n] [ports reg_req] [ports reg_we] [ports reg_addr*] \
  [ports reg_wdata*] [ports reg_ack] [ports reg_rdata*]]
set wanted [concat $wanted [spread $register_port $centre_west $centre]]
set test [concat [ports test_mode] [ports scan_en] [ports bist_start] [ports bist_done] [ports bist_fail]]
foreach bit {32 33 34 35} {
  lappend test "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set wanted [concat $wanted [spread $test $centre [expr {$centre_west + $centre_width}]]]

set spacing 0.48
set x -1e9
foreach item [lsort -real -index 0 $wanted] {
  lassign $item target name
  set x [expr {max($target, $x + $spacing)}]
  set x [expr {round($x / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location "$x $die_top" -force_to_die_boundary
  lappend placed $name
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the die edge"
  }
}
