#!/usr/bin/env python3
# Sign-off power by kind of cell
# Usage: power_by_kind.py build/signoff/bfa/power/instances.tsv
import sys, csv, re

rows = list(csv.DictReader(open(sys.argv[1]), delimiter='\t'))
if not rows:
    sys.exit(f'power_by_kind: no instances in {sys.argv[1]}')
kinds = {}
def kind(inst, cell):
    if cell.startswith('fakeram'): return 'SRAMs, Liberty'
    if cell.startswith('ICG'): return 'clock gates'
    if re.match(r'(SDF|DFF|DHL|DLL)', cell): return 'registers'
    if cell.startswith('HB'): return 'hold delay cells'
    if re.match(r'(clkbuf|clkload|sram_clk_|core_clk_|cfg_clk_)', inst) or '_branch_' in inst: return 'clock tree buffers'
    if re.match(r'(TAPCELL|FILLER|DECAP)', cell): return 'fill and taps'
    return 'other logic'
for r in rows:
    k = kind(r['instance'], r['cell'])
    n, w = kinds.get(k, (0, 0.0))
    kinds[k] = (n + 1, w + float(r['total_w']))
total = 0
for k in ['SRAMs, Liberty', 'registers', 'other logic', 'clock tree buffers', 'clock gates', 'hold delay cells', 'fill and taps']:
    n, w = kinds.get(k, (0, 0.0))
    total += w
    print(f"| {k} | {n:,} | {w*1e3:.1f} |")
print(f"| table total | | {total*1e3:.1f} |")
