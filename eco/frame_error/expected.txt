# a new register of the line buffer on a spare flop, and the logic of its input and of one register that it
# feeds
# the register is state across the rows of a frame, which the Luverne-DOF specification, section Scan and
# reset, gives a synchronous reset. Release 1.2's patch only cleared it at frame start, under l1's gate, which
# is shut in reset, so the patch now resets it beside l1's valid bit and loads it on a beat. The spare flop has
# no reset pin, so reset and load enable are spare gates, and it is clocked through its group's own gate.
# the bench checks stay out of the run, so the verdict is partial
verdict PARTIAL
checks_failed 0
changed_points 2
new_registers 1
spare_flops 1
spare_gates <=20
# sign-off's frozen check counts one cell added once the register is clocked through its group's own gate,
# whose enable takes the group's high tie, though placement and base layers stay unchanged and the ECO's DEF
# holds the same components as the base's, by name and cell. The 1.2 patch, clocked below an existing gate,
# gives 0 with the same scan link
cells_added 1
cells_removed 0
cells_moved 0
