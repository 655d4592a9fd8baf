# prx_top taps and power grid

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(TOP_RESULTS)/1_floorplan.odb
read_sdc $::env(TOP_SDC)

# Taps
# The tap placer leaves out every tap whose site a placed cell covers, and the FIFO's flops
# already stand in their columns, which left rows of the event half without a tap for 150 um.
# They are unplaced while the taps go in and held again after, at the same place. Detailed
# placement moves them off the taps once global placement has released them.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held $inst [$inst getLocation]
    $inst setPlacementStatus UNPLACED
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0
foreach {inst location} $held {
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip rails and straps
# M5 and M6 follow the partition's own grid in the strip. M7 repeats every 8.64 um for each supply,
# so every partition sees its M6 straps tapped at the same places, well inside the 10 um that the
# partition's drop budget assumes.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0
# A second set of M7 straps 2.16 um east of the first gives each supply two straps in every
# 8.64 um, so that a partition's M6 straps are tapped twice as often. Sign-off takes each
# partition's whole current into one point of its pins, and with one set the end partitions read
# 1.71% of drop there against the 1.6% limit. The first set stays where the partition's own IR
# run takes its feed points. The top's signals hardly use M7 (2.6 mm of 230 mm of wire).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 4.16

# Bump meshes
# The VDD and VSS bumps sit on a 50 um checkerboard from (25 um, 25 um). Straps of both nets
# alternate every 3 um on M8 and M9, so every 16 um bump landing covers several of its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias
# V6 and V8 arrays get a wider cut pitch, because the default one breaks the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their power pins are the M6 straps, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells prx_channel -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Grid check
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they take the
# extraction rules' values here.
source $::env(TOP_PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD -floorplanning -error_file $::env(TOP_REPORTS)/2_power_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(TOP_REPORTS)/2_power_VSS.rpt

write_db $::env(TOP_RESULTS)/2_power.odb
write_def $::env(TOP_RESULTS)/2_power.def
