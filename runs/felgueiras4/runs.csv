run,stage,cells,area_um2,utilization_pct,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,note
