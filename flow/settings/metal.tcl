# timing of a patch for its synthesis onto spares, in ps
# New registers launch this long after their clock and need their data this long before it. The wires
# between spare groups, which synthesis does not see, take the rest of an output's time.
set clock_to_output 80
set register_setup 50
set eco_wire_delay 20
