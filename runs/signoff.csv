name,figure,value
iq_slice-shift,bench_local_dependent_gap_cycles,1
iq_slice-shift,bench_virus_stretch_end_ns,4001.56
iq_slice-shift,bench_virus_stretch_picks_per_cycle,1
iq_slice-shift,bench_virus_stretch_start_ns,11.562
iq_slice-shift,cell_area_um2,7217.73
iq_slice-shift,core_area_um2,12261.2
iq_slice-shift,die_area_um2,12774.4
iq_slice-shift,excepted_endpoints,0
iq_slice-shift,exceptions,2
iq_slice-shift,hold_slack_ns,0.010269
iq_slice-shift,period_ns,1.25
iq_slice-shift,power_mw,7.2922
iq_slice-shift,setup_slack_ns,0.028657
iq_slice-shift,synth_cells,45288
iq_slice-shift,timed_endpoints,18798
iq_slice-shift,wire_length_um,551658
iq_slice-virus,bench_local_dependent_gap_cycles,1
iq_slice-virus,bench_virus_stretch_end_ns,4001.56
iq_slice-virus,bench_virus_stretch_picks_per_cycle,1
iq_slice-virus,bench_virus_stretch_start_ns,11.562
iq_slice-virus,cell_area_um2,7217.73
iq_slice-virus,core_area_um2,12261.2
iq_slice-virus,die_area_um2,12774.4
iq_slice-virus,excepted_endpoints,0
iq_slice-virus,exceptions,2
iq_slice-virus,hold_slack_ns,0.010269
iq_slice-virus,period_ns,1.25
iq_slice-virus,power_mw,9.33639
iq_slice-virus,setup_slack_ns,0.028657
iq_slice-virus,synth_cells,45288
iq_slice-virus,timed_endpoints,18798
iq_slice-virus,wire_length_um,551658
iq_top-shift,bench_cycles,4277
iq_top-shift,bench_local_dependent_gap_cycles,1
iq_top-shift,bench_peak_picks_per_cycle,8
iq_top-shift,bench_remote_dependent_gap_cycles,4
iq_top-shift,bench_sustained_picks_per_cycle,6
iq_top-shift,bench_virus_picks_per_cycle,6.102
iq_top-shift,bench_virus_stretch_end_ns,335.312
iq_top-shift,bench_virus_stretch_picks_per_cycle,8
iq_top-shift,bench_virus_stretch_start_ns,275.312
iq_top-shift,cell_area_um2,2846.22
iq_top-shift,core_area_um2,132743
iq_top-shift,die_area_um2,134614
iq_top-shift,excepted_endpoints,5598
iq_top-shift,exceptions,19
iq_top-shift,hold_slack_ns,0.002805
iq_top-shift,max_delays_ns,3.25
iq_top-shift,multicycles,5
iq_top-shift,period_ns,1.25
iq_top-shift,power_mw,66.1776
iq_top-shift,setup_slack_ns,0.05179
iq_top-shift,synth_cells,11397
iq_top-shift,timed_endpoints,24297
iq_top-shift,wire_length_um,940584
iq_top-virus,bench_cycles,3245
iq_top-virus,bench_local_dependent_gap_cycles,1
iq_top-virus,bench_peak_picks_per_cycle,8
iq_top-virus,bench_remote_dependent_gap_cycles,4
iq_top-virus,bench_sustained_picks_per_cycle,6
iq_top-virus,bench_virus_picks_per_cycle,6.102
iq_top-virus,bench_virus_stretch_end_ns,335.312
iq_top-virus,bench_virus_stretch_picks_per_cycle,8
iq_top-virus,bench_virus_stretch_start_ns,275.312
iq_top-virus,cell_area_um2,2846.22
iq_top-virus,core_area_um2,132743
iq_top-virus,die_area_um2,134614
iq_top-virus,excepted_endpoints,5598
iq_top-virus,exceptions,19
iq_top-virus,hold_slack_ns,0.002805
iq_top-virus,max_delays_ns,3.25
iq_top-virus,multicycles,5
iq_top-virus,period_ns,1.25
iq_top-virus,power_mw,91.1225
iq_top-virus,setup_slack_ns,0.05179
iq_top-virus,synth_cells,11397
iq_top-virus,timed_endpoints,24297
iq_top-virus,wire_length_um,940584
