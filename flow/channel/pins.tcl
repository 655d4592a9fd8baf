# Pin placement

# Ports of a bus, lowest bit first
proc bus_ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      if {![info exists index]} {
        set index 0
      }
      lappend found [list $index $name]
      unset index
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Spreads the names evenly over x0..x1 on one edge, leaving the slot nearest each avoid point free
proc spread_pins {names x0 x1 y {avoid {}}} {
  set slots [expr {[llength $names] + [llength $avoid]}]
  set pitch [expr {($x1 - $x0) / $slots}]
  set positions {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    lappend positions [expr {$x0 + ($slot + 0.5) * $pitch}]
  }
  foreach point $avoid {
    set nearest [lindex [lsort -real -index 1 [lmap x $positions {list $x [expr {abs($x - $point)}]}]] 0 0]
    set positions [lsearch -all -inline -not -exact $positions $nearest]
  }
  foreach name $names x $positions {
    place_pin -pin_name $name -layer $::env(IO_PIN_LAYER) -location [list $x $y] -force_to_die_boundary
  }
}

set die [$block getDieArea]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# Samples on the south edge, lane 0 at the west, with the valid, the mark, the word time and the
# phase command in the middle, beside the phase accumulator
set samples [bus_ports $block adc_data*]
set half [expr {[llength $samples] / 2}]
set south [concat [lrange $samples 0 $half-1] adc_valid adc_skip [bus_ports $block adc_word_time*] \
  [bus_ports $block adc_phase*] [lrange $samples $half end]]
spread_pins $south [expr {$core_lx + 1.0}] [expr {$core_ux - 1.0}] $die_ly

# Clock at the centre of the north edge
place_pin -pin_name clk -layer $::env(IO_PIN_LAYER) -location [list $core_cx $die_uy] -force_to_die_boundary

# North edge, between the SRAMs
# The configuration port and reset use the gap west of the error log, which also takes the
# clock pin; BIST, events and scan use the east gap.
set halo $::env(MACRO_HALO)
set west_gap [list \
  [expr {[ord::dbu_to_microns [[$hist_even getBBox] xMax]] + $halo}] \
  [expr {[ord::dbu_to_microns [[$error_log getBBox] xMin]] - $halo}]]
set east_gap [list \
  [expr {[ord::dbu_to_microns [[$error_log getBBox] xMax]] + $halo}] \
  [expr {[ord::dbu_to_microns [[$hist_odd getBBox] xMin]] - $halo}]]

set west_pins [concat rst_n cfg_req cfg_we [bus_ports $block cfg_addr*] [bus_ports $block cfg_wdata*] \
  cfg_ack [bus_ports $block cfg_rdata*]]
set east_pins [concat mbist_en mbist_we mbist_re [bus_ports $block mbist_addr*] mbist_bg mbist_inv \
  [bus_ports $block mbist_sel*] mbist_clear [bus_ports $block mbist_fail*] \
  ev_valid [bus_ports $block ev_data*] scan_en [bus_ports $block scan_in*] [bus_ports $block scan_out*]]

spread_pins $west_pins {*}$west_gap $die_uy [list $core_cx]
spread_pins $east_pins {*}$east_gap $die_uy

# Every port must have been placed by the lines above
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
