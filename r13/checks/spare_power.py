#!/usr/bin/env python3
"""The spare cells' and revision ties' part of sign-off's power on the workload, from the
per-instance table that sign-off's power check writes (build/signoff/LEVEL/power/
instances.tsv: instance, cell, internal, switching, leakage and total power in W).
Usage: python3 r13/checks/spare_power.py LEVEL [LEVEL ...], from the project's root.
Prints, for each level, the count of spare cells and revision ties and their internal,
switching, leakage and total power in mW, that of the spare flops alone, and the whole
block's; stops on a missing or unreadable table."""
import csv
import sys

for lvl in sys.argv[1:]:
    rows = list(csv.reader(open(f'build/signoff/{lvl}/power/instances.tsv'), delimiter='\t'))
    tot = [0.0] * 4; sp = [0.0] * 4; fl = [0.0] * 4; n = 0
    for r in rows[1:]:
        vals = [float(x) for x in r[2:6]]
        tot = [a + b for a, b in zip(tot, vals)]
        name = r[0].replace('\\', '')
        if name.startswith('spare_') or 'u_rev_' in name:
            sp = [a + b for a, b in zip(sp, vals)]; n += 1
            if '_flop' in name:
                fl = [a + b for a, b in zip(fl, vals)]
    mw = lambda v: ' '.join(f'{x*1e3:.4f}' for x in v)
    print(f'{lvl}: {n} cells; spares+rev (int sw leak total mW) {mw(sp)}; of which flops {mw(fl)}; all {mw(tot)}')
