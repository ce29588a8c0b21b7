set corner $::env(VIEWS_CORNER)
set top $::env(PNR_TOP)

# A session loads one corner, since with two loaded the fast view took the slow corner's minimum period.
define_corners $corner
foreach lib $::env(VIEWS_LIBS) {
    read_liberty -corner $corner $lib
}

# routed design
read_db $::env(PNR_DIR)/final.odb
read_spef -corner $corner $::env(PNR_DIR)/final/$top.spef

# The port delays count from the register nearest the mean clock arrival, as in the final stage.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# timing model
file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -corner $corner -library_name ${top}_$corner $::env(VIEWS_LIB)

# abstract
if {[info exists ::env(VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
