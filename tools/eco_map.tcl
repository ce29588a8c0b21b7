set_thread_count 1

# the patch may use only the kinds that the spare groups hold
read_liberty {*}$env(ECO_LIBS)
set_dont_use *
unset_dont_use $env(ECO_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_rtl -top eco_patch $env(ECO_PATCH)
read_sdc $env(ECO_SDC)
synthesize
write_netlist $env(ECO_MAPPED)
report_cell_usage
