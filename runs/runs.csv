run,commit,stage,placed_cells,design_area_um2,utilisation_pct,clk_core_wns_ns,clk_core_tns_ns,clk_smp_wns_ns,clk_cfg_wns_ns,hold,overflow,drc,record
place_01,working tree before 0e355fa,place,,3148652,47,-2.031,-35.703,-0.072,7.292,met (ideal clocks),0,not routed,place_01_twiddle.rst
place_02,0e355fa,place,38288,,47.07,-0.019,-0.019,0.800,6.950,met (ideal clocks),0,not routed,place_01_twiddle.rst
place_03,1fb576f,place,38281,3154526,47.07,0.216,0.000,3.601,6.808,met (ideal clocks),0,not routed,
place_04,407b078,place,38100,3154139,47.06,-0.104,-0.104,1.756,6.932,met (ideal clocks),1 (met2),not routed,
