name,figure,value
caph_fxs,bench_phy_blocks_per_cycle,8
caph_fxs,cell_area_um2,7628.68
caph_fxs,core_area_um2,19898.9
caph_fxs,die_area_um2,21147.6
caph_fxs,excepted_endpoints,17341
caph_fxs,exceptions,38
caph_fxs,hold_slack_ns,0.011731
caph_fxs,max_delays_ns,6.28
caph_fxs,period_ns,1
caph_fxs,power_mw,97.9255
caph_fxs,setup_slack_ns,0.073332
caph_fxs,synth_cells,37745
caph_fxs,timed_endpoints,69434
caph_fxs,wire_length_um,369651
caph_fxs_banked,bench_phy_blocks_per_cycle,8
caph_fxs_banked,cell_area_um2,7875.88
caph_fxs_banked,core_area_um2,23867.5
caph_fxs_banked,die_area_um2,25233.1
caph_fxs_banked,excepted_endpoints,17473
caph_fxs_banked,exceptions,38
caph_fxs_banked,hold_slack_ns,0.01372
caph_fxs_banked,max_delays_ns,6.28
caph_fxs_banked,period_ns,1
caph_fxs_banked,power_mw,105.537
caph_fxs_banked,setup_slack_ns,0.141068
caph_fxs_banked,synth_cells,38778
caph_fxs_banked,timed_endpoints,71519
caph_fxs_banked,wire_length_um,417265
caph_fxs_compact,bench_phy_blocks_per_cycle,8
caph_fxs_compact,cell_area_um2,7574.92
caph_fxs_compact,core_area_um2,16799.8
caph_fxs_compact,die_area_um2,17948.7
caph_fxs_compact,excepted_endpoints,17345
caph_fxs_compact,exceptions,38
caph_fxs_compact,hold_slack_ns,0.014137
caph_fxs_compact,max_delays_ns,6.28
caph_fxs_compact,period_ns,1
caph_fxs_compact,power_mw,96.2218
caph_fxs_compact,setup_slack_ns,0.105836
caph_fxs_compact,synth_cells,37970
caph_fxs_compact,timed_endpoints,69416
caph_fxs_compact,wire_length_um,336732
caph_fxs_eco1,bench_phy_blocks_per_cycle,8
caph_fxs_eco1,cell_area_um2,7703.12
caph_fxs_eco1,core_area_um2,19898.9
caph_fxs_eco1,die_area_um2,21147.6
caph_fxs_eco1,excepted_endpoints,17345
caph_fxs_eco1,exceptions,38
caph_fxs_eco1,hold_slack_ns,0.011731
caph_fxs_eco1,max_delays_ns,6.28
caph_fxs_eco1,period_ns,1
caph_fxs_eco1,power_mw,97.6878
caph_fxs_eco1,setup_slack_ns,0.073683
caph_fxs_eco1,synth_cells,37970
caph_fxs_eco1,timed_endpoints,69436
caph_fxs_eco1,wire_length_um,382174
caph_fxs_fast,bench_phy_blocks_per_cycle,8
caph_fxs_fast,cell_area_um2,7784.41
caph_fxs_fast,core_area_um2,20325.5
caph_fxs_fast,die_area_um2,21587.3
caph_fxs_fast,excepted_endpoints,17755
caph_fxs_fast,exceptions,38
caph_fxs_fast,hold_slack_ns,0.014882
caph_fxs_fast,max_delays_ns,6.113
caph_fxs_fast,period_ns,0.833
caph_fxs_fast,power_mw,104.613
caph_fxs_fast,setup_slack_ns,0.029481
caph_fxs_fast,synth_cells,38259
caph_fxs_fast,timed_endpoints,70016
caph_fxs_fast,wire_length_um,379024
caph_fxs_metal1,bench_phy_blocks_per_cycle,8
caph_fxs_metal1,cell_area_um2,7574.92
caph_fxs_metal1,core_area_um2,16799.8
caph_fxs_metal1,die_area_um2,17948.7
caph_fxs_metal1,excepted_endpoints,17411
caph_fxs_metal1,exceptions,38
caph_fxs_metal1,hold_slack_ns,0.014137
caph_fxs_metal1,max_delays_ns,6.28
caph_fxs_metal1,period_ns,1
caph_fxs_metal1,power_mw,95.8628
caph_fxs_metal1,setup_slack_ns,0.074699
caph_fxs_metal1,synth_cells,38164
caph_fxs_metal1,timed_endpoints,69440
caph_fxs_metal1,wire_length_um,337168
caph_fxs_power1,bench_phy_blocks_per_cycle,8
caph_fxs_power1,cell_area_um2,7473.11
caph_fxs_power1,core_area_um2,19898.9
caph_fxs_power1,die_area_um2,21147.6
caph_fxs_power1,excepted_endpoints,17345
caph_fxs_power1,exceptions,38
caph_fxs_power1,hold_slack_ns,0.010619
caph_fxs_power1,max_delays_ns,6.28
caph_fxs_power1,period_ns,1
caph_fxs_power1,power_mw,96.1129
caph_fxs_power1,setup_slack_ns,0.053369
caph_fxs_power1,synth_cells,37970
caph_fxs_power1,timed_endpoints,69436
caph_fxs_power1,wire_length_um,381013
