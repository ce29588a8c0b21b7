# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails climb to the M9 straps through single-cut via stacks at every crossing, so that a stack
# closes no more than one track on each of M3 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 7.2 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -min_width_layers {M3 M4 M5 M6 M7 M8}

# SRAM grid
# M5 straps cross the SRAM's M4 supply pins, and M8 straps join them to M9. M8 runs over the SRAMs
# alone: over the rows it would lie along the rails and cut their stacks.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.4 -offset 1.2
add_pdn_stripe -grid sram -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
# Each crossing of an M5 and an M8 strap gets a single-cut stack with minimum-width pads, like the core's.
# A pad as tall as the M8 strap breaks the 640 nm limit across M6's direction (rule M6.W.2), and the end
# cuts of a V7 column as tall as the strap lack M7 enclosure (rule V7.M7.EN.1).
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 1 -max_columns 1 -min_width_layers {M6 M7}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
