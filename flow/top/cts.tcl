# prx_top clock trees and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(TOP_LAYOUT_DONT_USE)
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]

# Trees
# clk starts at the north pin and reaches the eight partition pins and the strip's registers. The
# partitions' models carry their own tree as clock tree path, which the builder adds to their pins,
# so the strip's registers come out balanced to the partitions' flops.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -no_inverters -max_skew $::env(TOP_CTS_MAX_SKEW)

# Clock nets that drive registers without a buffer of the tree
# The builder can leave a small gated branch on its gate alone; a buffer gives it a tree.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell [lindex $::env(TOP_CTS_BUFFERS) 0] \
      -buffer_name ${name}_leaf -net_name ${name}_leaf
    puts "clock leaf: buffer after [[$driver getInst] getName] for $flops registers"
  }
}

# Constraints again, with the port budgets on the built tree
source [file join [file dirname [info script]] tree_constraints.tcl]
estimate_parasitics -placement
write_stage_summary 4_cts_tree

# Repair at both corners
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_HOLD_SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_summary 4_cts

write_db $::env(TOP_RESULTS)/4_cts.odb
write_def $::env(TOP_RESULTS)/4_cts.def
