source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/scan.tcl
read_sdc $::env(PNR_SDC)

# port buffers
# buffer_ports leaves out scan_en, which the functional constraints hold by case analysis.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# global placement
global_placement -timing_driven -density $place_density

# scan chains
scan_stitch $scan_chains $results/reports/place.scan.rpt

# repair and legalize
# scan_en is held by case analysis in the functional constraints, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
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
