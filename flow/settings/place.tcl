# global placement
set place_density 0.60

# scan
set scan_chains 16

# spare cells
# A group holds one cell of each kind that a late fix may need, two inverters, a flop with its own clock
# gate and a tie cell of each value. The kit has no two-input mux: AO22 with a spare inverter on its select
# stands for one.
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_clock_gate ICGx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# A group stands at the centre of the logic in each bin of a grid that holds enough of it, and one more
# beside each control register that these leave further than the aim, in um of Manhattan distance between
# centres. The aim lies 5 um inside the distance that the floorplan check allows, which covers the spread
# of a group when it is legalized.
set spare_pitch {40.0 30.0}
set spare_bin_cells 500
set spare_aim 20.0
set spare_distance 25.0

# Groups beside the slices keep this far, in um, from the south edge, where the pins and the port registers
# lie. Groups placed among the port registers moved their clock arrivals by up to 30 ps after the tree.
set spare_edge_clearance 10.0
set spare_control {u_decode.* u_input_slice.* u_output_slice.* u_reset.*
    u_linebuf.slot_valid* u_linebuf.row_read* u_linebuf.write_slot* u_linebuf.last_ce* u_linebuf.tap_off*
    u_linebuf.read1* u_linebuf.center* u_linebuf.last_addr* u_linebuf.col0* u_linebuf.valid* u_linebuf.sof*
    u_linebuf.rowerr* u_linebuf.ramp* u_linebuf.frame_ramp* u_linebuf.reach0* u_linebuf.g_table*
    u_horizontal.valid* u_horizontal.bypass* u_horizontal.short* u_horizontal.skip* u_horizontal.tag_*
    u_horizontal.field_position* u_horizontal.sum_position*
    u_vertical.valid* u_vertical.bypass* u_vertical.short* u_vertical.skip* u_vertical.tag_*
    u_vertical.field_position* u_vertical.sum_position*}
