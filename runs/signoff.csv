name,figure,value
wiarton_logo,bench_pixels_per_clock,2
wiarton_logo,cell_area_um2,538276
wiarton_logo,core_area_um2,2.08448e+06
wiarton_logo,die_area_um2,2.1474e+06
wiarton_logo,excepted_endpoints,6417
wiarton_logo,exceptions,13
wiarton_logo,hold_slack_ns,0.076787
wiarton_logo,max_delays_ns,8.4
wiarton_logo,period_ns,8.4175
wiarton_logo,power_mw,53.0951
wiarton_logo,setup_slack_ns,0.895169
wiarton_logo,synth_cells,16047
wiarton_logo,timed_endpoints,28860
wiarton_logo,wire_length_um,2.39238e+06
wiarton_logo_eco1,bench_pixels_per_clock,2
wiarton_logo_eco1,cell_area_um2,540503
wiarton_logo_eco1,core_area_um2,2.08448e+06
wiarton_logo_eco1,die_area_um2,2.1474e+06
wiarton_logo_eco1,excepted_endpoints,663
wiarton_logo_eco1,exceptions,13
wiarton_logo_eco1,hold_slack_ns,0.074064
wiarton_logo_eco1,max_delays_ns,8.4
wiarton_logo_eco1,period_ns,8.4175
wiarton_logo_eco1,power_mw,53.1432
wiarton_logo_eco1,setup_slack_ns,0.765839
wiarton_logo_eco1,synth_cells,16072
wiarton_logo_eco1,timed_endpoints,28853
wiarton_logo_eco1,wire_length_um,2.39819e+06
wiarton_logo_eco2,bench_pixels_per_clock,2
wiarton_logo_eco2,cell_area_um2,540503
wiarton_logo_eco2,core_area_um2,2.08448e+06
wiarton_logo_eco2,die_area_um2,2.1474e+06
wiarton_logo_eco2,excepted_endpoints,664
wiarton_logo_eco2,exceptions,13
wiarton_logo_eco2,hold_slack_ns,0.036296
wiarton_logo_eco2,max_delays_ns,8.4
wiarton_logo_eco2,period_ns,8.4175
wiarton_logo_eco2,power_mw,53.1503
wiarton_logo_eco2,setup_slack_ns,0.765809
wiarton_logo_eco2,synth_cells,16033
wiarton_logo_eco2,timed_endpoints,28860
wiarton_logo_eco2,wire_length_um,2.40375e+06
wiarton_logo_eco3,bench_pixels_per_clock,2
wiarton_logo_eco3,cell_area_um2,542887
wiarton_logo_eco3,core_area_um2,2.08448e+06
wiarton_logo_eco3,die_area_um2,2.1474e+06
wiarton_logo_eco3,excepted_endpoints,6475
wiarton_logo_eco3,exceptions,13
wiarton_logo_eco3,hold_slack_ns,0.074398
wiarton_logo_eco3,max_delays_ns,8.4
wiarton_logo_eco3,period_ns,8.4175
wiarton_logo_eco3,power_mw,53.8143
wiarton_logo_eco3,setup_slack_ns,0.875444
wiarton_logo_eco3,synth_cells,16137
wiarton_logo_eco3,timed_endpoints,29145
wiarton_logo_eco3,wire_length_um,2.32127e+06
wiarton_logo_eco4,bench_pixels_per_clock,2
wiarton_logo_eco4,cell_area_um2,544601
wiarton_logo_eco4,core_area_um2,2.08448e+06
wiarton_logo_eco4,die_area_um2,2.1474e+06
wiarton_logo_eco4,excepted_endpoints,6475
wiarton_logo_eco4,exceptions,13
wiarton_logo_eco4,hold_slack_ns,0.074611
wiarton_logo_eco4,max_delays_ns,8.4
wiarton_logo_eco4,period_ns,8.4175
wiarton_logo_eco4,power_mw,52.8013
wiarton_logo_eco4,setup_slack_ns,0.817337
wiarton_logo_eco4,synth_cells,16143
wiarton_logo_eco4,timed_endpoints,29145
wiarton_logo_eco4,wire_length_um,2.38242e+06
wiarton_logo_grade135,bench_pixels_per_clock,2
wiarton_logo_grade135,cell_area_um2,540196
wiarton_logo_grade135,core_area_um2,2.08448e+06
wiarton_logo_grade135,die_area_um2,2.1474e+06
wiarton_logo_grade135,excepted_endpoints,6475
wiarton_logo_grade135,exceptions,13
wiarton_logo_grade135,hold_slack_ns,0.077333
wiarton_logo_grade135,max_delays_ns,7.4
wiarton_logo_grade135,period_ns,7.4074
wiarton_logo_grade135,power_mw,61.254
wiarton_logo_grade135,setup_slack_ns,0.415813
wiarton_logo_grade135,synth_cells,16116
wiarton_logo_grade135,timed_endpoints,29145
wiarton_logo_grade135,wire_length_um,2.37391e+06
wiarton_logo_lp,bench_pixels_per_clock,2
wiarton_logo_lp,cell_area_um2,573341
wiarton_logo_lp,core_area_um2,1.97776e+06
wiarton_logo_lp,die_area_um2,2.03954e+06
wiarton_logo_lp,excepted_endpoints,10889
wiarton_logo_lp,exceptions,13
wiarton_logo_lp,hold_slack_ns,0.065075
wiarton_logo_lp,max_delays_ns,8.4
wiarton_logo_lp,period_ns,8.4175
wiarton_logo_lp,power_mw,48.1453
wiarton_logo_lp,setup_slack_ns,1.07716
wiarton_logo_lp,synth_cells,16372
wiarton_logo_lp,timed_endpoints,24820
wiarton_logo_lp,wire_length_um,2.45437e+06
