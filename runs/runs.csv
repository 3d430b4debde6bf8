run,id,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
r01,first-synthesis,481d3a9,detail_place,-0.248,-365.9,,40,,14305.5
