name,figure,value
luverne_dof,bench_cycles,10606
luverne_dof,bench_idle_end_ns,15757
luverne_dof,bench_idle_start_ns,958
luverne_dof,bench_latency_extra_cycles,45
luverne_dof,bench_pixels_per_kcycle,1000
luverne_dof,bench_steady_end_ns,6077
luverne_dof,bench_steady_start_ns,1565
luverne_dof,cell_area_um2,11232.7
luverne_dof,core_area_um2,34154.5
luverne_dof,die_area_um2,35292.9
luverne_dof,excepted_endpoints,0
luverne_dof,exceptions,2
luverne_dof,hold_slack_ns,0.012622
luverne_dof,period_ns,0.7407
luverne_dof,power_mw,100.193
luverne_dof,setup_slack_ns,0.015927
luverne_dof,synth_cells,64533
luverne_dof,timed_endpoints,44758
luverne_dof,wire_length_um,464508
