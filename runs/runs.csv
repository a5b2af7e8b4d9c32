run,level,rtl,stage,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
001,me_core,working tree,synthesis,78096,1118322,,,,,,,001-first-synthesis.rst
001,unadilla_me,working tree,synthesis,2089,43735,,,,,,,001-first-synthesis.rst
002,me_core,working tree,global placement (stopped: 55 unconstrained endpoints),78096,,,,,,,,002-tied-clock-gates.rst
003,me_core,working tree,power grid (stopped: 26 SRAM supply pins unconnected),,,,,,,,,003-grid-order.rst
004,me_core,working tree,placement (one repair pass),,,,-8.921,-17320,-0.510,,,004-second-repair.rst
005,me_core,f245587de343,placement,76934,1237611,66.0,-6.607,-18934,-0.478,,,005-placement.rst
005,unadilla_me,f245587de343,placement,2403,55149,61.8,-2.063,-14.6,0.219,,,005-placement.rst
006,me_core,working tree,signoff --early (sdc 12 of 20: no port limits in the configuration),,,,,,,,,006-early-signoff.rst
006,unadilla_me,working tree,signoff --early (sdc 21 of 21),,,,,,,,,006-early-signoff.rst
