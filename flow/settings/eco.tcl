# repair on extracted wires
# Only this stage keeps a hold margin. The stages before it mend just what their estimates miss, so that
# the same ends are not padded again at every stage.
set setup_margin 0
set hold_margin 5
