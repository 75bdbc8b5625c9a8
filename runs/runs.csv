run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
001,stub,floorplan,,,,,,319779,47.90,001-stub-floorplan.rst
002,stub,global placement,-11.459,-130.573,0.105,,,,49.19,002-stub-place.rst
003,rtl,global placement,-9.365,-6401.735,0.084,14717,,848711,52.02,003-rxfe-place.rst
004,rtl,global placement,-12.989,-1807.671,0.045,58721 before rip-up,,800886,52.08,004-rxfe-channel-blockages.rst
006,rtl,global placement,-3.173,-142.447,0.064,,,387358,47.84,006-lanes3-placement.rst
