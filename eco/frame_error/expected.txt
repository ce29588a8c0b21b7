# a new register of the line buffer on a spare flop behind an existing clock gate, and the logic of its
# input and of one register that it feeds
# the bench checks stay out of the run, so the verdict is partial
verdict PARTIAL
checks_failed 0
changed_points 2
new_registers 1
spare_flops 1
spare_gates <=20
cells_added 0
cells_removed 0
cells_moved 0
