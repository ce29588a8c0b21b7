# outline
# The core is sized for 62% of the synthesized cells and macros and is frozen with the RTL. make outline
# prints these numbers again from a new netlist.
set utilization 0.62
set synth_area 20949
set site asap7sc7p5t
set die_area {0 0 265.68 132.84}
set core_area {2.16 1.08 263.52 131.76}

# macro band
set macro_halo {2.0 2.0}
set min_channel 15.0

# The SRAM's M4 pins fall on the M4 tracks when its origin is a whole number of M4 pitches.
set macro_grid 0.048

# Stacked SRAMs stand two M4 pitches apart. Abutted, the lowest pin of the upper one, 0.048 um above
# its edge, would lie too near the obstruction of the lower one, and any gap must keep the 0.072 um
# that wide M4 needs.
set macro_gap 0.096

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_file $flow_dir/luverne_dof.pins
set pin_layer M5

# scan flops
set scan_flops {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
