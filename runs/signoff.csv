name,figure,value
pahrump_demod,cell_area_um2,710093
pahrump_demod,core_area_um2,2.80053e+06
pahrump_demod,die_area_um2,2.87954e+06
pahrump_demod,excepted_endpoints,1572
pahrump_demod,exceptions,12
pahrump_demod,hold_slack_ns,0.036483
pahrump_demod,max_delays_ns,48.333
pahrump_demod,period_ns,8.333
pahrump_demod,power_mw,51.8926
pahrump_demod,setup_slack_ns,-0.082022
pahrump_demod,timed_endpoints,18992
pahrump_demod,wire_length_um,2.26616e+06
