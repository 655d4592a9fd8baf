# Power grid

# Sizing at 5.1 W/mm2 and 0.7 V (7.3 uA/um2): the M1/M2 rails run at most 1.35 um to an M5
# strap, each M5 strap of 0.12 um carries a 2.7 um column between M6 straps 5.4 um apart, and
# each M6 strap of 0.288 um carries a 5.4 um band between the top's M7 straps, 8.64 um apart.
#
# An SRAM draws about 7 mW through its M4 bars, four times the logic's density, and takes it in
# only where the M5 straps cross them. So the M5 pitch is set by the 8.36 um wide error log,
# which gets three straps of each net at 2.7 um. At 5.4 um it had one and dropped 1.12% against
# the partition's 0.8% (run prx_channel-07). The rows that end at a macro's halo are then also
# within 2.7 um of a strap of each net.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The straps end on the die edge as M6 pins, where the top's M7 straps join them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Each macro's supply bars run east-west on M4; the core's M5 straps cross them, and this grid
# drops the vias there.
foreach {grid inst} [list hist_even $hist_even hist_odd $hist_odd error_log $error_log] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid $grid -layers {M4 M5}
}

pdngen
