# One level's hand-off views read together as a timer outside the project reads them: the netlist,
# the parasitics of one corner and the constraints of one mode

read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

set problems {}

# Parasitics
# A driver pin without a net or without loads (an unused carry output) is left out, because no
# delay depends on it.
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  lappend problems "$unannotated driven nets without parasitics"
}

# Constraints: every object that they name exists, and check_setup finds nothing to warn of
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
check_setup -verbose
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match "*not found*" $line] || [string match "Warning:*" $line]} {
    lappend problems $line
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]

# Clock arrival at the registers, midway between early and late, for the clock entry notes
set arrivals {}
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set max [get_property $pin arrival_max_rise]
    if {$max eq "" || abs($max) > 1e20} continue
    lappend late $max
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} continue
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $late]}]
  lappend arrivals [format "  %s arrival at %d registers: mean %.1f ps, %.1f to %.1f ps" [get_name $clock] \
    [llength $late] $mean [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set verdict [format "%s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d driven nets without parasitics" \
  $::env(CHECK_DESIGN) $::env(CHECK_MODE) $::env(CHECK_CORNER) $setup $hold $unannotated]
set out [open $::env(CHECK_VERDICT) w]
if {[llength $problems] == 0} {
  puts $out "PASS $verdict"
  puts $out [join $arrivals "\n"]
} else {
  puts $out "FAIL $verdict"
  foreach problem [lrange $problems 0 19] {
    puts $out "  $problem"
  }
}
close $out
