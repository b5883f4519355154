run,commit_or_state,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,utilization_pct,note
002,33165d3,txg_slice,place,-160.8,-1982.8,-6.7,,,,51.2,feedthrough at 30% and metadata-to-packer path
002,33165d3,txg_req,place,0.0,0.0,,,,,53.4,met with 41 ps to spare
002,33165d3,txg_req,route,0.0,0.0,0.0,0,9,,54.7,three shorts between stacked SRAMs
002,33165d3,txg_slice,cts,-50.5,-1233.0,0.0,,,,,h2d_valid into early clock-gate enables
002,33165d3,txg_slice,global_route,,,,1,,,,read mux in the south-east corner under SRAMs flush with the core edge
