source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
read_sdc $::env(PNR_SDC)

# port buffers
# buffer_ports leaves out scan_en, which the functional constraints hold by case analysis.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# global placement
global_placement -timing_driven -density $place_density

# scan chains
scan_stitch $scan_chains $results/reports/place.scan.rpt

# spare cells, planned on the global placement
spare_plan

# repair and legalize
# The functional constraints hold scan_en at 0, and a constant carries no slew, so the repair would see
# none on the scan-enable tree. It is set free while the repair runs, as the shift mode has it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement

# spare cells
spare_insert $results/reports/place.spares.rpt
check_placement

write_stage

# reports
set reports $results/reports/place
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 > $reports.hold.rpt
report_tns -digits 1 > $reports.tns.rpt
report_wns -digits 1 > $reports.wns.rpt
report_design_area > $reports.area.rpt
check_routability -allow_congestion -report_file $reports.congestion.rpt
