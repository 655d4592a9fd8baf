# Constraints of one routed level in one mode, as the timer holds them on the final database
# Every corner is loaded with its parasitics, so that the register that the port budgets take as
# the reference for the mean clock arrival suits all of them.

read_db $::env(VIEW_DB)
define_corners slow typical fast
foreach corner {slow typical fast} variable {VIEW_SLOW_LIBS VIEW_TYPICAL_LIBS VIEW_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

foreach corner {slow typical fast} {
  read_spef -corner $corner [dict get $::env(VIEW_SPEFS) $corner]
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The writer names the slow library in every set_driving_cell, which a session at another corner
# cannot find, so the library is taken out and the cell is found by name as in the source.
set written $::env(VIEW_OUT).written
write_sdc -digits 4 $written
set in [open $written]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set out [open $::env(VIEW_OUT) w]
puts -nonewline $out $text
close $out
file delete $written
