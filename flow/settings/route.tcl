# global routing
set route_adjustment 0.25

# repair on global routes
set setup_margin 0
set hold_margin 0
set port_buffer BUFx2_ASAP7_75t_R

# fill in each flavour, since the rows take the implant of the cells beside them
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Sign-off's extraction reads slews a few percent above the global router's estimate, so the repair keeps 5%
# of each limit in hand.
set slew_margin 5
