# tree cells, in the flavour of the flops
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx16f_ASAP7_75t_R

# Registers on port paths must arrive within 30 ps of the mean, and clock pins within 60 ps of slew at
# the typical corner.
set cts_max_skew 25
set cts_max_slew 50

# SRAM clocks lead the registers by about this much, in ps
set sram_clock_lead 100
set sram_clock_buffer BUFx12f_ASAP7_75t_R

# repair
set setup_margin 0
set hold_margin 0

# Port registers that arrive later than this after the mean, in ps, move their clock gate or leaf buffer
# up the tree. Sign-off allows 5% of the period, 37 ps; the rest covers the estimate's error before
# routing, which reached 15 ps on a leaf with a long wire (layout L7).
set port_register_target 12
