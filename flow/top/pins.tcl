# prx_top pins

set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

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
# The event word's data bits stand over the FIFO's bit columns in the event half, from west to
# east, so that each bit goes straight up from its column to its pin, and the link's handshake,
# whose budget is the tightest, enters at the middle of that half. The clock and the core reset
# enter at the centre's middle, between the halves. The register port, then the BIST and test
# pins, fill the control half's edge evenly. Where two pins would come closer than the pin pitch,
# the eastern one moves on.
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

lassign [dict get $region_box control] control_west control_east
lassign [dict get $region_box events] events_west events_east
set wanted [spread [ports ev_data*] $events_west $events_east]
foreach name [concat [ports ev_valid] [ports ev_ready]] {
  lappend wanted [list [expr {($events_west + $events_east) / 2}] $name]
}
foreach name [concat [ports clk] [ports rst_n]] {
  lappend wanted [list $control_east $name]
}
set control [concat [ports reg_clk] [ports reg_rst_n] [ports reg_req] [ports reg_we] [ports reg_addr*] \
  [ports reg_wdata*] [ports reg_ack] [ports reg_rdata*] [ports bist_start] [ports bist_done] [ports bist_fail] \
  [ports test_mode] [ports scan_en]]
foreach bit {32 33 34 35} {
  lappend control "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set wanted [concat $wanted [spread $control $control_west $control_east]]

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
