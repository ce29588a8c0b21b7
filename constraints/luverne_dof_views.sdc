# The timing views leave the port drivers to the parent, since OpenROAD's write_timing_model counts a driving cell
# on the clock port into the clock tree delays (about 35 ps at SS). No command takes a driving cell off and a later
# set_drive is hidden by it, so set_driving_cell does nothing while the functional constraints are read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] luverne_dof_func.sdc]
rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
