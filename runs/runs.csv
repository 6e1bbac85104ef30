run,date,commit,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
sizing-1,2026-12-23,9345ef1,both,synthesis,,,,,,,runs/sizing.rst
ci-1,2026-12-23,424196b,asap7,place,0.0892,0.0,-0.0122,,,4932.2,runs/placement.rst
ci-1,2026-12-23,424196b,ihp,place,0.312,0.0,0.0486,,,776489,runs/placement.rst
signoff-asap7-1,2026-12-23,2a65c40,asap7,eco,0.0513,0.0,0.0106,,0,5493.7,runs/signoff.rst
signoff-asap7-2,2026-12-23,e3ee14e,asap7,eco,0.0513,0.0,0.0106,547 edges (adjusted),0,5493.7,runs/signoff.rst
signoff-ihp-1,2026-12-23,0a0fd94,ihp,eco,0.0430,0.0,0.0643,1900 edges (adjusted),0,860715,runs/signoff.rst
release-1,2026-12-23,0f14bda,asap7,eco,0.0513,0.0,0.0106,547 edges (adjusted),0,5493.7,runs/signoff.rst
release-1,2026-12-23,0f14bda,ihp,eco,0.0430,0.0,0.0643,1900 edges (adjusted),0,860715,runs/signoff.rst
