#!/usr/bin/env python3
"""Writes the spare groups of a placed or routed DEF as a picture over the band and as an RST
page with their cells and area by kind and each region's farthest register."""

import argparse
import os
import sys
import textwrap
from collections import defaultdict

from check_layout import (group_centres, macro_channels, notch_of, read_config, read_def, read_sizes,
                          read_spare_groups, register_reach)
from placement_map import Canvas

KIND_COLOURS = {
    'grid': (255, 255, 255),
    'input': (230, 159, 0),
    'output': (255, 0, 255),
    'edge_param': (86, 180, 233),
    'regs': (240, 228, 66),
    'sum_control': (0, 158, 115),
    'channel': (213, 94, 0),
}
OTHER_COLOUR = (200, 80, 80)
MACRO_COLOUR = (70, 70, 70)
CHANNEL_COLOUR = (40, 40, 60)
NOTCH_COLOUR = (60, 30, 50)
CORNER_COLOUR = (150, 150, 150)
REGISTER_COLOUR = (95, 95, 95)


def fail(message):
    print(f'spare_map: {message}', file=sys.stderr)
    sys.exit(1)


def draw(path, die, macros, channels, notch, corner, registers, groups, centres, scale):
    canvas = Canvas(die, scale)
    fill = canvas.fill

    def frame(x0, y0, x1, y1, colour):
        fill(x0, y0, x1, y0 + 1 / scale, colour)
        fill(x0, y1 - 1 / scale, x1, y1, colour)
        fill(x0, y0, x0 + 1 / scale, y1, colour)
        fill(x1 - 1 / scale, y0, x1, y1, colour)

    fill(*notch, NOTCH_COLOUR)
    for box in channels:
        fill(*box, CHANNEL_COLOUR)
    for box in macros:
        fill(*box, MACRO_COLOUR)
    for x, y in registers:
        canvas.point(x, y, REGISTER_COLOUR, top=14)
    frame(*corner, CORNER_COLOUR)
    for name, (x, y) in centres.items():
        colour = KIND_COLOURS.get(groups[name]['kind'], OTHER_COLOUR)
        fill(x - 2.5, y - 2.5, x + 2.5, y + 2.5, (0, 0, 0))
        fill(x - 2, y - 2, x + 2, y + 2, colour)
    canvas.legend(list(KIND_COLOURS.values()))
    canvas.save(path)


SUMMARY_FIGURES = (('cells', 'cells'), ('cell_area_um2', 'cell area (um2)'),
                   ('utilization_l', 'utilization on the L'), ('setup_wns_ps', 'worst setup slack at SS (ps)'),
                   ('global_route_overflow_tracks', 'global route overflow (tracks)'),
                   ('global_route_overflow_gcells', 'global route overflow (gcells)'))


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    missing = [key for key, _ in SUMMARY_FIGURES if key not in figures]
    if missing:
        fail(f'{path} lacks {missing}')
    return figures


def read_finish(path):
    figures = {}
    patterns = (('worst slack max', 'worst_slack'), ('setup violation count', 'setup_violations'),
                ('hold violation count', 'hold_violations'), ('max slew violation count', 'slew_violations'))
    with open(path) as handle:
        for line in handle:
            for prefix, key in patterns:
                if line.startswith(prefix + ' '):
                    figures[key] = line.split()[-1]
    missing = [key for _, key in patterns if key not in figures]
    if missing:
        fail(f'{path} lacks {missing}')
    return figures


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--spares', required=True, help='spare_groups.txt of spares.tcl')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--run', required=True, help='the run named on the page, e.g. its variant')
    parser.add_argument('--png', required=True)
    parser.add_argument('--rst', required=True)
    parser.add_argument('--summary', help='placement_summary.txt of the run')
    parser.add_argument('--baseline', help='placement_summary.txt of the same flow without spares')
    parser.add_argument('--baseline-run', default='the same flow without spares',
                        help='the run of the baseline summary')
    parser.add_argument('--finish', help='6_finish.rpt of the run')
    parser.add_argument('--baseline-finish', help='6_finish.rpt of the same flow without spares')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    optional = (args.summary, args.baseline, args.finish, args.baseline_finish)
    for path in [args.def_path, args.config, args.spares] + args.lef + [path for path in optional if path]:
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    settings = read_config(args.config)
    sizes = read_sizes(args.lef)
    design = read_def(args.def_path)
    groups = read_spare_groups(args.spares)
    if not groups:
        fail(f'{args.spares} lists no spare group')
    dbu = design['dbu']
    components = design['components']
    die = (design['die'][2] / dbu, design['die'][3] / dbu)
    notch_x, notch_y, notch = notch_of(design, settings)
    macros = {name: item for name, item in components.items() if item[0].startswith('fakeram')}
    channels = macro_channels(macros, sizes, dbu)
    macro_boxes = [(x / dbu, y / dbu, x / dbu + sizes[master][0], y / dbu + sizes[master][1])
                   for master, _, x, y, _ in macros.values()]
    west, east, south = (float(value) for value in settings['SPARE_CORNER_BOX'].split())
    corner = (notch_x - west, notch_y - south, notch_x + east, notch_y)
    centres = group_centres(groups, components, sizes, dbu)
    lost = sorted(set(groups) - set(centres))
    if lost:
        fail(f'groups without a cell in the DEF: {lost[:5]}')

    # GROUPS BY KIND
    kinds = defaultdict(lambda: [0, 0, 0.0])
    for name, group in groups.items():
        kind = kinds[group['kind']]
        kind[0] += 1
        for cell, master in group['cells'].items():
            kind[1] += 1
            kind[2] += sizes[master][0] * sizes[master][1]
    order = sorted(kinds, key=lambda kind: (kind != 'grid', list(KIND_COLOURS).index(kind)
                                             if kind in KIND_COLOURS else len(KIND_COLOURS), kind))
    group_rows = [(kind, kinds[kind][0], kinds[kind][1], f'{kinds[kind][2]:.1f}') for kind in order]
    group_rows.append(('total', sum(k[0] for k in kinds.values()), sum(k[1] for k in kinds.values()),
                       f'{sum(k[2] for k in kinds.values()):.1f}'))
    standard = sum(1 for name, item in components.items() if item[0] in sizes
                   and not item[0].startswith(('fakeram', 'TAPCELL', 'FILLER', 'DECAP')))

    # REACH BY REGION
    registers = []
    reach = {}
    for plain, region, limit, distance, nearest, centre in register_reach(design, settings, sizes, centres,
                                                                           channels):
        if region is None:
            fail(f'register {plain} is in no region')
        registers.append(centre)
        count, farthest, _ = reach.get(region, (0, 0.0, limit))
        reach[region] = (count + 1, max(farthest, distance), limit)
    region_rows = [(region, f'{reach[region][2]:g}', reach[region][0], f'{reach[region][1]:.1f}')
                   for region in settings['SPARE_REGIONS'].split() + ['channel'] if region in reach]

    draw(args.png, die, macro_boxes, channels, (notch[0] / dbu, notch[1] / dbu, die[0], die[1]), corner,
         registers, groups, centres, args.scale)

    total_cells = group_rows[-1][2]
    lines = ['Spare cells', '===========', '',
             f'This page and its picture are generated by ``scripts/spare_map.py`` from the DEF of '
             f'{args.run}. Edit the script and run it again rather than editing the page.', '',
             f'The DEF holds {len(groups)} spare groups with {total_cells:,} cells among {standard:,} standard '
             f'cells ({100.0 * total_cells / standard:.2f}%, taps and fillers left out).', '']
    if args.summary:
        figures = [read_summary(path) for path in [args.baseline, args.summary] if path]
        header = ('figure at placement',) + (('without spares',) if args.baseline else ()) + ('with spares',)
        lines += ['Placement', '---------', '',
                  f'Figures from the placement summary of {args.run.split(" (")[0]}'
                  + (f', and of {args.baseline_run}, the same netlist and flow without the spare stage'
                     if args.baseline else '') + '.', '']
        lines += table(header, [(label,) + tuple(figure[key] for figure in figures)
                                for key, label in SUMMARY_FIGURES])
        lines += ['']
    if args.finish:
        figures = [read_finish(path) for path in [args.baseline_finish, args.finish] if path]
        names = [('worst_slack', 'worst setup slack at SS (ps)'), ('setup_violations', 'setup violations'),
                 ('hold_violations', 'hold violations'), ('slew_violations', 'pins over a slew limit')]
        header = ('figure of the final report',) + (('without spares',) if args.baseline_finish else ()) \
            + ('with spares',)
        lines += ['Routing', '-------', '',
                  'Figures from the final report of each run, on the flow\'s own extraction after the routed '
                  'ECO.', '']
        lines += table(header, [(label,) + tuple(figure[key] for figure in figures) for key, label in names])
        lines += ['']
    lines += ['Groups by kind', '--------------', '',
              'A grid group stands on the lattice over the band. The others were added for the region of '
              'that name, to bring its registers within reach or, for a control unit, for its count of '
              'registers.', '']
    lines += table(('kind', 'groups', 'cells', 'area (um2)'), group_rows)
    lines += ['', 'Reach by region', '---------------', '',
              'Manhattan distance from each register to the centre of its nearest group. Registers that '
              'stand in a macro channel count under channel.', '']
    lines += table(('region', 'reach (um)', 'registers', 'farthest (um)'), region_rows)
    lines += ['', 'Picture', '-------', '',
              f'.. image:: {os.path.relpath(args.png, os.path.dirname(os.path.abspath(args.rst)))}', '',
              'Macros are grey, macro channels dark blue and the notch dark red. Registers are grey dots, '
              'and the outlined box is the band west of the inner corner that takes grid groups only. '
              'Groups are squares coloured by kind, in the order of the strip along the foot: '
              + ', '.join(KIND_COLOURS) + '.', '']
    text = '\n'.join(textwrap.fill(line, 100) if len(line) > 100 and not line.startswith(('=', ' '))
                     else line for line in lines)
    with open(args.rst, 'w') as out:
        out.write(text)
    print(text)


if __name__ == '__main__':
    main()
