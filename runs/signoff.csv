name,figure,value
lundy_tile,cell_area_um2,3925.77
lundy_tile,core_area_um2,7642.25
lundy_tile,die_area_um2,8062.16
lundy_tile,excepted_endpoints,0
lundy_tile,exceptions,2
lundy_tile,hold_slack_ns,0.007185
lundy_tile,period_ns,1.06667
lundy_tile,power_mw,6.58908
lundy_tile,setup_slack_ns,0.120883
lundy_tile,synth_cells,30046
lundy_tile,timed_endpoints,11308
lundy_tile,wire_length_um,165415
