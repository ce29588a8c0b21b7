# corners
set corners {ss ff}

# line buffer SRAM
set macro_master fakeram_256x64

# cells that no step may add or size to
# Scan flops may be sized among the RVT SDFH cells alone, so that flops keep one flavour.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}

# layers
# Signals route from M2. Router wires on M1 widen the cells' M1 pins over their V0 cuts, which the deck's
# rule V0.M1.AUX.3 flags; M1 stays inside the cells.
set signal_layers M2-M7
set clock_layers M4-M7

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at 19.
set clock_wire_layer M5
