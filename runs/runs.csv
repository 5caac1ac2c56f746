run,rtl,stage_reached,wns_ns,tns_ns,worst_slack_ns,hold_ns,overflow,drc,cells,area_um2,utilization_pct,record
blockages-wirelength,b72ebc0 working tree,placement,-6.288,-115.819,-6.288,-0.154,not run,not run,21352,458414,37.6,full-rtl-placement.rst
blockages-timing,b72ebc0 working tree,placement,-5.442,-139.803,-5.442,-0.161,not run,not run,22116,462316,37.9,full-rtl-placement.rst
open-channels-timing,b72ebc0 working tree,placement,0.000,0.000,0.504,-0.389,0 (1021 over adjusted),not run,21883,463412,38.0,full-rtl-placement.rst
ci-flow,5623543,placement,0.000,0.000,0.535,-0.374,0 (174 over adjusted),not run,21763,462801,37.9,full-rtl-placement.rst
outline-freeze-placement,6520048 working tree,placement,0.000,0.000,0.457,-0.410,not run,not run,21914,463004,52.4,outline-freeze.rst
cts-trial-first-outline,6520048,clock tree,-2.046,-309.500,-2.046,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-distance-100,6520048 working tree,clock tree,-1.703,-482.200,-1.703,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-distance-200,6520048 working tree,clock tree,-1.051,-273.400,-1.051,0.100,not run,not run,not kept,not kept,not kept,clock-tree.rst
cts-skew-bounded,6520048 working tree,clock tree,0.000,0.000,0.746,0.097,not run,not run,23375,489639,55.4,clock-tree.rst
