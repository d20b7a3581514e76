run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
001_plane_first_place,seq_plane,place,1.205,0.000,-0.486,0,not run,178267,uncommitted flow
002_top_grid,seq_top,pdn,not run,not run,not run,not run,not run,not run,uncommitted flow
003_top_dclk_zone,seq_top,place,0.146,0.000,-0.662,not read,not run,not read,uncommitted flow
004_plane_place,seq_plane,place,0.357,0.000,-0.478,0,not run,181885,uncommitted flow on 1bbcba8
005_top_place,seq_top,place,0.197,0.000,-0.605,0,not run,150024,uncommitted flow on 1bbcba8
