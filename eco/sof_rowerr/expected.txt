# a changed mux input of one output register, on spare gates alone
# the bench checks stay out of the run, so the verdict is partial
verdict PARTIAL
checks_failed 0
changed_points 1
new_registers 0
spare_flops 0
spare_gates <=12
cells_added 0
cells_removed 0
cells_moved 0
