name,figure,value
seedsnipe_fec,cell_area_um2,19983.6
seedsnipe_fec,core_area_um2,93078.7
seedsnipe_fec,die_area_um2,95794.1
seedsnipe_fec,hold_slack_ns,0.009623
seedsnipe_fec,period_ns,0.7407
seedsnipe_fec,power_mw,252.27
seedsnipe_fec,setup_slack_ns,0.012898
seedsnipe_fec,wire_length_um,1.42336e+06
