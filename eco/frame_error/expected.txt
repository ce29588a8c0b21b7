# a new register of the line buffer on a spare flop behind an existing clock gate, and the logic of its
# input and of one register that it feeds
verdict PASS
changed_points 2
new_registers 1
spare_flops 1
spare_gates <=20
cells_added 0
cells_removed 0
cells_moved 0
