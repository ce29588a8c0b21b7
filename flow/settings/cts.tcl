# tree cells, in the flavour of the flops
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R

# The tree builder keeps back about 76 ps of its skew limit for what cells, legalizing and routing add. Under
# a limit no larger than that it balances every branch as tightly as it can, with chains of buffers above and
# behind the clock gates that run at every load; above it the tree is balanced only as far as the data paths
# need. The registers on port paths, which must arrive within 5% of the period of the mean, are brought in
# after the tree by flow/cts.tcl.
set cts_max_skew 88

# Clock pins within 60 ps of slew at the typical corner.
set cts_max_slew 50

# SRAM clocks lead the registers by about this much, in ps
set sram_clock_lead 100
set sram_clock_buffer BUFx12f_ASAP7_75t_R

# repair
set setup_margin 0
set hold_margin 0

# Port registers that arrive later than this after the mean, in ps, move their clock gate or leaf buffer to
# an earlier net. Sign-off allows 5% of the period, 37 ps; the rest covers the estimate's error before
# routing, which reached 15 ps on a leaf with a long wire (layout L7).
set port_register_target 12

# A late port register's clock gate or leaf buffer may move to a net of its domain whose driver lies within
# this many um, and the nets nearest the arrival that centres its registers on the mean are tried, so many.
set rehang_distance 60
set rehang_tries 8
