name,figure,value
itzehoe_mmse,bench_element_cycles,16
itzehoe_mmse,bench_estimate_cycles,260
itzehoe_mmse,bench_row_cycles,70
itzehoe_mmse,bench_virus_chain_gap_max,292
itzehoe_mmse,bench_virus_chain_rows_min,225
itzehoe_mmse,bench_virus_cycles,19584
itzehoe_mmse,bench_virus_elements,1224
itzehoe_mmse,bench_virus_end_ns,25499.9
itzehoe_mmse,bench_virus_fh_in_toggles_min,1
itzehoe_mmse,bench_virus_fh_out_toggles_min,1
itzehoe_mmse,bench_virus_macro_reads_min,72
itzehoe_mmse,bench_virus_macro_writes_min,75
itzehoe_mmse,bench_virus_macros,11
itzehoe_mmse,bench_virus_sample_beats,4896
itzehoe_mmse,bench_virus_sample_beats_off_scale,0
itzehoe_mmse,bench_virus_sample_beats_same_sign,0
itzehoe_mmse,bench_virus_start_ns,5563.4
itzehoe_mmse,cell_area_um2,16794.4
itzehoe_mmse,core_area_um2,55210.8
itzehoe_mmse,die_area_um2,57316
itzehoe_mmse,excepted_endpoints,844
itzehoe_mmse,exceptions,24
itzehoe_mmse,hold_slack_ns,8e-05
itzehoe_mmse,max_delays_ns,1.0172
itzehoe_mmse,period_ns,1.0172
itzehoe_mmse,power_mw,109.826
itzehoe_mmse,setup_slack_ns,-0.063238
itzehoe_mmse,synth_cells,104008
itzehoe_mmse,timed_endpoints,75547
itzehoe_mmse,wire_length_um,1.05632e+06
