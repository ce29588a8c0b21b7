# repair on extracted wires
# Only this stage keeps a hold margin. The stages before it mend just what their estimates miss, so that
# the same ends are not padded again at every stage.
set setup_margin 0
set hold_margin 5

# A hold buffer on a setup miss comes out when the hold path through it keeps this much at FF without it, in ps.
set hold_removal_margin 15

# A port register further than this from the mean clock arrival after routing joins the leaf of the nearest
# port register within it, in ps; the clock tree stage aims at 12 ps and sign-off allows 37.0 ps.
set port_register_limit 30
