#!/usr/bin/env python3
# Cells and area of laiwu_gemv by unit: unit_area.py STAT_JSON FLAT_NETLIST LIBERTY...
import collections
import gzip
import json
import re
import sys

UNITS = [
    ('laiwu_lane', 'lanes'),
    ('laiwu_xbar', 'crossbar'),
    ('laiwu_builder', 'table builder'),
    ('laiwu_bank', 'banks\' logic'),
    ('laiwu_accum', 'accumulator and drain'),
    ('laiwu_skid', 'skid buffers'),
    ('laiwu_regs', 'register side'),
    ('laiwu_act_buf', 'activation buffer'),
    ('laiwu_outlier', 'outlier unit'),
    ('laiwu_seq', 'sequencer'),
    ('laiwu_dispatch', 'dispatch'),
    ('laiwu_complete', 'completion'),
    ('laiwu_codebook', 'codebook store logic'),
    ('laiwu_gemv', 'top level'),
]
GATE = 'laiwu_clock_gate'
SRAM = 'laiwu_sram_'

# Top-level instances, for the flops of the flat netlist
INSTANCES = {
    'u_lane': 'laiwu_lane', 'u_xbar': 'laiwu_xbar', 'u_builder': 'laiwu_builder', 'u_bank': 'laiwu_bank',
    'u_accum': 'laiwu_accum', 'u_index_in': 'laiwu_skid', 'u_act_in': 'laiwu_skid', 'u_outlier_in': 'laiwu_skid',
    'u_complete_out': 'laiwu_skid', 'u_regs': 'laiwu_regs', 'u_act_buf': 'laiwu_act_buf', 'u_outlier': 'laiwu_outlier',
    'u_seq': 'laiwu_seq', 'u_dispatch': 'laiwu_dispatch', 'u_complete': 'laiwu_complete', 'u_codebook': 'laiwu_codebook',
}

FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC)')


def base_name(module):
    name = module.lstrip('\\')
    if name.startswith('$paramod'):
        name = name.split('\\')[1]
    return name


def load_stat(path):
    text = open(path).read()
    return json.loads(text[text.index('\n{') + 1:])


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cell = None
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


stat = load_stat(sys.argv[1])
flat_path = sys.argv[2]
areas = liberty_areas(sys.argv[3:])
modules = stat['modules']


# Cell types that are modules are named without the leading backslash of
# their key.
def module_key(cell_type):
    for key in (cell_type, '\\' + cell_type):
        if key in modules:
            return key
    return None


# Subtree totals of cells and area by logic, clock gates and SRAM macros, with
# the flops in the logic
def subtree(module, memo={}):
    if module in memo:
        return memo[module]
    total = collections.Counter()
    name = base_name(module)
    kind = 'gate_' if name == GATE else 'sram_' if name.startswith(SRAM) else ''
    for cell_type, count in modules[module]['num_cells_by_type'].items():
        key = module_key(cell_type)
        if key:
            for field, value in subtree(key).items():
                total[field] += count * value
            continue
        if cell_type not in areas:
            sys.exit('unit_area: no Liberty area for %s' % cell_type)
        total[kind + 'cells'] += count
        total[kind + 'area'] += count * areas[cell_type]
        if not kind and FLOP.match(cell_type):
            total['flops'] += count
    memo[module] = total
    return total


top = next(m for m in modules if base_name(m) == 'laiwu_gemv')
units = collections.OrderedDict((name, collections.Counter()) for _, name in UNITS)
instances = collections.Counter()
rest = collections.Counter()
unit_of = dict(UNITS)

for cell_type, count in modules[top]['num_cells_by_type'].items():
    key = module_key(cell_type)
    if not key:
        continue
    name = base_name(key)
    if name not in unit_of:
        sys.exit('unit_area: no unit for module %s' % name)
    unit = unit_of[name]
    instances[unit] += count
    totals = subtree(key)
    for field in ('cells', 'area', 'flops'):
        units[unit][field] += count * totals[field]
    for field in ('gate_cells', 'gate_area', 'sram_cells', 'sram_area'):
        rest[field] += count * totals[field]

# Top-level cells outside every unit
for cell_type, count in modules[top]['num_cells_by_type'].items():
    if not module_key(cell_type):
        units['top level']['cells'] += count
        units['top level']['area'] += count * areas[cell_type]
instances['top level'] = 1

# Flops of the flat netlist by instance name, and the scan swap
flat_flops = collections.Counter()
flop_masters = collections.Counter()
flat_cells = 0
flat_area = 0.0
for line in open(flat_path):
    match = re.match(r'\s+([A-Za-z0-9_]+)\s+(\S+)\s*\($', line)
    if not match or not (match.group(1).endswith(('_L', '_R', '_SL', '_SRAM')) or match.group(1).startswith('fakeram')):
        continue
    master, instance = match.groups()
    if master.startswith('fakeram'):
        continue
    if master not in areas:
        sys.exit('unit_area: no Liberty area for %s' % master)
    flat_cells += 1
    flat_area += areas[master]
    if not FLOP.match(master):
        continue
    flop_masters[master] += 1
    head = instance.lstrip('\\').split('.')[0].split('[')[0]
    flat_flops[unit_of.get(INSTANCES.get(head, 'laiwu_gemv'))] += 1

scan_area = 0.0
for master, count in flop_masters.items():
    scan = re.sub(r'^DFFHQN', 'SDFH', master)
    if master not in areas or scan not in areas:
        sys.exit('unit_area: no Liberty area for %s or %s' % (master, scan))
    scan_area += count * (areas[scan] - areas[master])

# Table
logic_cells = sum(u['cells'] for u in units.values())
logic_area = sum(u['area'] for u in units.values())
standard_cells = logic_cells + rest['gate_cells']
standard_area = logic_area + rest['gate_area']
print('.. list-table::')
print('   :header-rows: 1')
print('   :widths: 30 10 12 10 12 14 12')
print()
header = ['Unit', 'Instances', 'Cells', 'Share', 'Area (um2)', 'Flops (flat)', 'Flops (hier.)']
print('   * - ' + '\n     - '.join(header))


def row(cells):
    print('   * - ' + '\n     - '.join(cells))


for unit, totals in units.items():
    row([unit, str(instances[unit]), '{:,}'.format(totals['cells']),
         '{:.1f}%'.format(100.0 * totals['cells'] / standard_cells), '{:,.1f}'.format(totals['area']),
         '{:,}'.format(flat_flops[unit]), '{:,}'.format(totals['flops'])])
row(['clock gates', '{:,}'.format(rest['gate_cells']), '{:,}'.format(rest['gate_cells']),
     '{:.1f}%'.format(100.0 * rest['gate_cells'] / standard_cells), '{:,.1f}'.format(rest['gate_area']), '', ''])
row(['standard cells, hierarchical synthesis', '', '{:,}'.format(standard_cells), '100%',
     '{:,.1f}'.format(standard_area), '{:,}'.format(sum(flat_flops.values())),
     '{:,}'.format(sum(u['flops'] for u in units.values()))])
row(['standard cells, flat synthesis', '', '{:,}'.format(flat_cells), '', '{:,.1f}'.format(flat_area),
     '{:,}'.format(sum(flop_masters.values())), ''])
row(['scan, after synthesis', '', '0', '', '+{:,.1f}'.format(scan_area), '{:,}'.format(sum(flop_masters.values())), ''])
row(['SRAM macros (Liberty area)', '{:,}'.format(rest['sram_cells']), '{:,}'.format(rest['sram_cells']), '',
     '{:,.1f}'.format(rest['sram_area']), '', ''])
