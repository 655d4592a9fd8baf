# Picture of the ECO's area: cell outlines, and a list of the new cells' boxes in pixels, which
# the make rule draws over it

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Area: the new cells' bounding box and a margin of 3 um
set list_file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $list_file]] \n]
close $list_file
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 3}]
set bottom [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 3}]
set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 3}]
set top [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 3}]
set width $::env(PICTURE_WIDTH)

save_image -area [list $left $bottom $right $top] -width $width \
  -display_option {Layers/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)

# The new cells in pixels, the image's origin at its top left corner
set scale [expr {$width / ($right - $left)}]
set draw [open $::env(PICTURE_BOXES) w]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  puts $draw [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) * $scale)}] [expr {round(($top - $y1) * $scale)}] \
    [expr {round(($x1 - $left) * $scale)}] [expr {round(($top - $y0) * $scale)}]]
}
close $draw
puts "picture: [llength $boxes] new cells in [format %.1f [expr {$right - $left}]] x [format %.1f [expr {$top - $bottom}]] um"
