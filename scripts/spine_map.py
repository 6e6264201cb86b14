#!/usr/bin/env python3
"""Draws the trunk and spine of the core_clk tree over the floorplan of a routed DEF: macros,
notch, registers, the spine's routed wires and its cells, with the taps marked."""

import argparse
import os
import sys

from check_layout import macro_channels, notch_of, read_config, read_def, read_sizes
from placement_map import Canvas

MACRO_COLOUR = (70, 70, 70)
CHANNEL_COLOUR = (40, 40, 60)
NOTCH_COLOUR = (60, 30, 50)
REGISTER_COLOUR = (85, 85, 85)
LAYER_COLOURS = {'M6': (255, 120, 40), 'M7': (80, 200, 255)}
LOW_LAYER_COLOUR = (200, 200, 200)
CELL_COLOUR = (255, 255, 255)
TAP_COLOUR = (255, 230, 0)


def fail(message):
    print(f'FAIL  spine map: {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    for path in [args.def_path, args.config] + args.lef:
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    settings = read_config(args.config)
    prefix = settings.get('CLOCK_SPINE_PREFIX')
    if not prefix:
        fail(f'{args.config} sets no CLOCK_SPINE_PREFIX')
    sizes = read_sizes(args.lef)
    design = read_def(args.def_path)
    dbu = design['dbu']
    components = design['components']
    die = (design['die'][2] / dbu, design['die'][3] / dbu)
    _, _, notch = notch_of(design, settings)
    macros = {name: item for name, item in components.items() if item[0].startswith('fakeram')}
    channels = macro_channels(macros, sizes, dbu)

    # SPINE BY NAME
    # The spine's cells and nets carry the prefix that flow/clock_spine.tcl gives them.
    cells = {name: item for name, item in components.items() if name.startswith(prefix)}
    # A tap's own net is the root of the builder's tree below it, not part of the spine.
    wires = [(layer, points) for net, layer, points in design['wires']
             if net.startswith(prefix) and not net.startswith(f'{prefix}_tap_')]
    taps = [name for name in cells if name.startswith(f'{prefix}_tap_') and '_delay' not in name]
    if not cells or not wires or not taps:
        fail(f'{args.def_path}: {len(cells)} spine cells, {len(wires)} spine wires, {len(taps)} taps')

    canvas = Canvas(die, args.scale)
    fill = canvas.fill
    fill(notch[0] / dbu, notch[1] / dbu, notch[2] / dbu, notch[3] / dbu, NOTCH_COLOUR)
    for box in channels:
        fill(*box, CHANNEL_COLOUR)
    for master, _, x, y, _ in macros.values():
        fill(x / dbu, y / dbu, x / dbu + sizes[master][0], y / dbu + sizes[master][1], MACRO_COLOUR)
    for name, (master, _, x, y, _) in components.items():
        if master.startswith(('SDF', 'DFF')):
            canvas.point(x / dbu, y / dbu, REGISTER_COLOUR, top=14)
    half = 0.6
    for layer, points in sorted(wires, key=lambda wire: wire[0] in LAYER_COLOURS):
        colour = LAYER_COLOURS.get(layer, LOW_LAYER_COLOUR)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            fill(min(x0, x1) / dbu - half, min(y0, y1) / dbu - half,
                 max(x0, x1) / dbu + half, max(y0, y1) / dbu + half, colour)
    for name, (master, _, x, y, _) in cells.items():
        colour = TAP_COLOUR if name in taps else CELL_COLOUR
        x, y = x / dbu, y / dbu
        fill(x - 2.5, y - 2.5, x + 2.5, y + 2.5, (0, 0, 0))
        fill(x - 2, y - 2, x + 2, y + 2, colour)
    canvas.legend([LAYER_COLOURS['M6'], LAYER_COLOURS['M7'], LOW_LAYER_COLOUR, CELL_COLOUR, TAP_COLOUR])
    canvas.save(args.png)
    print(f'spine map: {len(cells)} spine cells, {len(taps)} taps, {len(wires)} wires, {args.png}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
