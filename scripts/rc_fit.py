#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed block's extraction.

Reads the routed DEF and the SPEF that the flow extracted from it, measures
each net's routed length on every metal layer and its via count on every cut
layer, and fits by least squares:

- the net's total capacitance in the SPEF (wire capacitance, ground and
  coupling) against its length on each layer, and
- the sum of the net's resistors in the SPEF against its length on each layer
  and its vias on each cut layer,

separately for clock nets (USE CLOCK in the DEF) and signal nets. The fitted
values are printed beside the values that the flow estimates with, read from
the set_layer_rc lines of the given RC scripts, so that the estimate's bias
shows layer by layer. A net with no routed length, or missing from either
file, is left out and counted.

usage: rc_fit.py RESULTS_DIR RC_TCL [RC_TCL ...]
"""

import re
import sys

import numpy as np

LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
VIAS = ['VIA12', 'VIA23', 'VIA34', 'VIA45', 'VIA56', 'VIA67']


def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit(f'{path}: no UNITS DISTANCE MICRONS line')
    dbu = float(units.group(1))
    start = text.find('\nNETS ')
    end = text.find('END NETS', start)
    if start < 0 or end < 0:
        sys.exit(f'{path}: no NETS section')
    nets = {}
    for block in text[start:end].split('\n    - ')[1:]:
        name = block.split(None, 1)[0]
        length = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(VIAS, 0)
        for segment in re.split(r'\+ ROUTED|\bNEW\b', block)[1:]:
            fields = segment.split()
            if not fields:
                continue
            layer = fields[0]
            px = py = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment):
                x = px if x == '*' else float(x)
                y = py if y == '*' else float(y)
                if px is not None and layer in length:
                    length[layer] += (abs(x - px) + abs(y - py)) / dbu
                px, py = x, y
            for via in VIAS:
                if re.search(r'\b' + via, segment):
                    vias[via] += 1
        nets[name] = (length, vias, 'USE CLOCK' in block)
    if not nets:
        sys.exit(f'{path}: no net read')
    return nets


def read_spef(path):
    text = open(path).read()
    cap_unit = re.search(r'^\*C_UNIT 1 (PF|FF)', text, re.M)
    res_unit = re.search(r'^\*R_UNIT 1 (OHM|KOHM)', text, re.M)
    if not cap_unit or not res_unit:
        sys.exit(f'{path}: no C_UNIT or R_UNIT line that this script reads')
    to_ff = 1e3 if cap_unit.group(1) == 'PF' else 1.0
    to_ohm = 1e3 if res_unit.group(1) == 'KOHM' else 1.0
    first = text.find('*D_NET')
    names = dict(re.findall(r'^(\*\d+) (\S+)$', text[:first], re.M))
    caps, ress = {}, {}
    for m in re.finditer(r'^\*D_NET (\S+) (\S+)\n(.*?)^\*END', text, re.M | re.S):
        name = names.get(m.group(1), m.group(1))
        caps[name] = float(m.group(2)) * to_ff
        total = 0.0
        parts = m.group(3).split('*RES')
        if len(parts) > 1:
            for line in parts[1].strip().split('\n'):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'{path}: unread resistor line in {name}: {line!r}')
                total += float(fields[3]) * to_ohm
        ress[name] = total
    if not caps:
        sys.exit(f'{path}: no *D_NET read')
    return caps, ress


def read_rc(paths):
    values = {}
    for path in paths:
        for m in re.finditer(r'set_layer_rc -layer (\S+) -resistance (\S+)(?: -capacitance (\S+))?',
                             open(path).read()):
            r, c = values.get(m.group(1), (None, None))
            r = float(m.group(2)) * 1e3
            if m.group(3):
                c = float(m.group(3))
            values[m.group(1)] = (r, c)
    return values


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    results = sys.argv[1]
    nets = read_def(results + '/6_final.def')
    caps, ress = read_spef(results + '/6_final.spef')
    flow = read_rc(sys.argv[2:])
    rows = []
    left_out = 0
    for name, (length, vias, clock) in nets.items():
        lengths = [length[layer] for layer in LAYERS]
        if name not in caps or sum(lengths) < 1.0:
            left_out += 1
            continue
        rows.append((lengths, [vias[v] for v in VIAS], caps[name], ress[name], clock))
    print(f'nets read: {len(nets)} in the DEF, {len(caps)} in the SPEF; '
          f'fitted {len(rows)}, left out {left_out} (under 1 um routed or not in the SPEF)')
    for clock, label in ((False, 'signal'), (True, 'clock')):
        sel = [r for r in rows if r[4] == clock]
        a = np.array([r[0] for r in sel])
        cap = np.array([r[2] for r in sel])
        res = np.array([r[3] for r in sel])
        used = [i for i in range(len(LAYERS)) if a[:, i].sum() > 50.0]
        c_fit, *_ = np.linalg.lstsq(a[:, used], cap, rcond=None)
        av = np.hstack([a[:, used], np.array([r[1] for r in sel])])
        r_fit, *_ = np.linalg.lstsq(av, res, rcond=None)
        ratio = cap / np.maximum(a[:, used] @ c_fit, 1e-9)
        print(f'\n{label} nets: {len(sel)}, {a.sum():.0f} um routed')
        print(f'{"layer":6} {"um":>9} {"C fit fF/um":>12} {"C flow":>8} {"R fit ohm/um":>13} {"R flow":>8}')
        for k, i in enumerate(used):
            layer = LAYERS[i]
            r_flow, c_flow = flow.get(layer, (None, None))
            print(f'{layer:6} {a[:, i].sum():9.0f} {c_fit[k]:12.4f} '
                  f'{c_flow if c_flow is not None else float("nan"):8.4f} {r_fit[k]:13.2f} '
                  f'{r_flow if r_flow is not None else float("nan"):8.2f}')
        print('via fit ohm: ' + ', '.join(f'{v} {x:.2f}' for v, x in zip(VIAS, r_fit[len(used):])))
        p5, p50, p95 = np.percentile(ratio, [5, 50, 95])
        print(f'extracted over fitted C, per net: 5% {p5:.3f}, median {p50:.3f}, 95% {p95:.3f}')


if __name__ == '__main__':
    main()
