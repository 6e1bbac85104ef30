run,date,commit,kit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
sizing-1,2026-12-23,9345ef1,both,synthesis,,,,,,,runs/sizing.rst
ci-1,2026-12-23,424196b,asap7,place,0.0892,0.0,-0.0122,,,4932.2,runs/placement.rst
ci-1,2026-12-23,424196b,ihp,place,0.312,0.0,0.0486,,,776489,runs/placement.rst
