#!/usr/bin/env python3
"""Where each unit's cells lie in a placed DEF, how far the broadcast registers reach, and a
picture of the cells coloured by unit with the congested gcells on top."""

import argparse
import os
import re
import statistics
import struct
import sys
import zlib

from check_layout import read_sizes

UNIT_COLOURS = {
    'input': (230, 159, 0),
    'window': (86, 180, 233),
    'edge_param': (0, 114, 178),
    'copy0': (0, 158, 115),
    'copy1': (240, 228, 66),
    'copy2': (213, 94, 0),
    'copy3': (204, 121, 167),
    'copy4': (150, 150, 255),
    'copy5': (255, 150, 150),
    'sums0': (0, 90, 60),
    'sums1': (150, 140, 20),
    'sums2': (130, 50, 0),
    'sums3': (120, 60, 100),
    'sums4': (80, 80, 160),
    'sums5': (160, 80, 80),
    'output': (255, 0, 255),
    'regs': (255, 255, 255),
    'clones': (255, 0, 0),
    'rams': (160, 160, 160),
    'scan': (90, 90, 90),
    'glue': (120, 120, 120),
}
REPEATER = re.compile(r'^(BUF|INV|HB)')


def fail(message):
    print(f'placement_map: {message}', file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    if 'broadcast' in name and '_clone' in name:
        return 'clones'
    match = re.match(r'g_slot\[(\d+)\]\.(u_copy|u_sse|u_gate)', name)
    if match:
        return ('sums' if match.group(2) == 'u_sse' else 'copy') + match.group(1)
    for prefix, unit in (('u_window.', 'window'), ('u_edge_param.', 'edge_param'),
                         ('u_input.', 'input'), ('u_output.', 'output'), ('u_regs.', 'regs'),
                         ('g_tile', 'rams'), ('g_border', 'rams'), ('g_line', 'rams'),
                         ('scan_', 'scan')):
        if name.startswith(prefix):
            return unit
    return 'glue'


def read_def(path):
    components = {}
    nets = {}
    blockages = []
    die = None
    dbu = None
    section = None
    statement = ''
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    dbu = float(line.split()[3])
                elif line.startswith('DIEAREA'):
                    numbers = [float(n) for n in re.findall(r'-?\d+', line)]
                    die = numbers[2] / dbu, numbers[3] / dbu
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('NETS '):
                    section = 'nets'
                elif line.strip().startswith('- PLACEMENT RECT'):
                    numbers = [float(n) / dbu for n in re.findall(r'-?\d+', line)]
                    blockages.append(tuple(numbers[:4]))
                continue
            if line.startswith('END '):
                section = None
                continue
            statement += line
            if ';' not in line:
                continue
            text, statement = statement, ''
            if section == 'components':
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text, re.S)
                if match:
                    name = match.group(1).replace('\\', '')
                    components[name] = (match.group(2), float(match.group(3)) / dbu,
                                        float(match.group(4)) / dbu, match.group(5))
            else:
                match = re.match(r'\s*-\s+(\S+)', text)
                if match:
                    pins = [(inst.replace('\\', ''), pin) for inst, pin in
                            re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text)]
                    nets[match.group(1)] = pins
    if die is None or not components or not nets:
        fail(f'{path}: no die area, components or nets')
    return die, components, nets, blockages


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def unit_table(components, sizes):
    points = {}
    for name, (master, x, y, _) in components.items():
        if master.startswith('TAPCELL') or master not in sizes:
            continue
        width, height = sizes[master]
        if width > 10:
            continue
        points.setdefault(unit_of(name), []).append((x + width / 2, y + height / 2, width * height))
    lines = [f'{"unit":<11} {"cells":>6} {"area_um2":>9} {"centroid_x":>10} {"centroid_y":>10} '
             f'{"x_min":>6} {"x_max":>6} {"y_min":>6} {"y_max":>6} {"x_p10":>6} {"x_p90":>6} '
             f'{"y_p10":>6} {"y_p90":>6}']
    for unit in sorted(points):
        cells = points[unit]
        xs = [c[0] for c in cells]
        ys = [c[1] for c in cells]
        lines.append(f'{unit:<11} {len(cells):>6} {sum(c[2] for c in cells):>9.1f} '
                     f'{statistics.fmean(xs):>10.1f} {statistics.fmean(ys):>10.1f} '
                     f'{min(xs):>6.1f} {max(xs):>6.1f} {min(ys):>6.1f} {max(ys):>6.1f} '
                     f'{percentile(xs, 0.1):>6.1f} {percentile(xs, 0.9):>6.1f} '
                     f'{percentile(ys, 0.1):>6.1f} {percentile(ys, 0.9):>6.1f}')
    return lines, points


def broadcast_table(components, nets):
    driven = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == 'PIN':
                continue
            if pin in ('Y', 'QN', 'Q', 'CON', 'SN'):
                driven[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))

    def output_net(inst):
        for pin in ('QN', 'Q', 'Y'):
            if (inst, pin) in driven:
                return driven[(inst, pin)]
        return None

    def leaves(inst):
        found = []
        stack = [output_net(inst)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master = components.get(load, ('',))[0]
                if REPEATER.match(master):
                    stack.append(output_net(load))
                else:
                    found.append((load, pin))
        return found

    def where(inst):
        return components[inst][1], components[inst][2]

    registers = [name for name, value in components.items()
                 if re.search(r'\.broadcast_', name) and value[0].startswith(('SDF', 'DFF'))]
    families = {}
    for name in registers:
        families.setdefault(re.sub(r'_clone\d+_\d+$', '', name), []).append(name)
    slots = sorted({int(match.group(1)) for match in
                    (re.match(r'g_slot\[(\d+)\]', name) for name in components) if match})
    lines = [f'{"register":<60} {"clones":>6} {"leaves":>6} {"reach_um":>8} {"driver_um":>9} '
             + ' '.join(f'{f"slot{slot}_um":>8}' for slot in slots)]
    reaches = []
    driver_reaches = []
    slot_reach = {}
    for root, members in sorted(families.items()):
        if root not in components:
            continue
        root_x, root_y = where(root)
        reach = 0.0
        driver_reach = 0.0
        per_slot = {}
        count = 0
        for member in members:
            member_x, member_y = where(member)
            for load, _ in leaves(member):
                if load not in components:
                    continue
                count += 1
                load_x, load_y = where(load)
                distance = abs(load_x - root_x) + abs(load_y - root_y)
                reach = max(reach, distance)
                driver_reach = max(driver_reach, abs(load_x - member_x) + abs(load_y - member_y))
                slot = re.match(r'g_slot\[(\d+)\]', load)
                if slot:
                    key = int(slot.group(1))
                    per_slot[key] = max(per_slot.get(key, 0.0), distance)
        reaches.append(reach)
        driver_reaches.append(driver_reach)
        for key, value in per_slot.items():
            slot_reach.setdefault(key, []).append(value)
        lines.append(f'{root:<60} {len(members) - 1:>6} {count:>6} {reach:>8.1f} {driver_reach:>9.1f} '
                     + ' '.join(f'{per_slot.get(slot, 0.0):>8.1f}' for slot in slots))
    if not reaches:
        fail('no broadcast register found')
    summary = [f'broadcast registers {len(reaches)}, clones {len(registers) - len(reaches)}',
               f'register to farthest leaf: median {statistics.median(reaches):.1f} um, '
               f'max {max(reaches):.1f} um',
               f'driving flop to farthest leaf: median {statistics.median(driver_reaches):.1f} um, '
               f'max {max(driver_reaches):.1f} um']
    for slot in sorted(slot_reach):
        values = slot_reach[slot]
        summary.append(f'register to farthest leaf in slot {slot}: median '
                       f'{statistics.median(values):.1f} um, max {max(values):.1f} um')
    return summary, lines


def read_congestion(path):
    boxes = []
    with open(path) as report:
        for line in report:
            match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
            if match:
                boxes.append(tuple(float(v) for v in match.groups()))
    return boxes


def congestion_table(boxes, die, step):
    columns = int(die[0] / step) + 1
    rows = int(die[1] / step) + 1
    counts = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        counts[int((y0 + y1) / 2 / step)][int((x0 + x1) / 2 / step)] += 1
    lines = [f'overflow gcells {len(boxes)}, per {step:g} um bin (north on top, '
             f'x from 0 in steps of {step:g} um)']
    for row in reversed(range(rows)):
        cells = ''.join(' .' if v == 0 else f'{min(v, 99):2d}' for v in counts[row])
        lines.append(f'{row * step:6.0f} {cells}')
    return lines


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n')
        png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        png.write(chunk(b'IEND', b''))


class Canvas:
    """The die at a scale in um to pixels, with a legend strip of 14 rows along its foot."""

    def __init__(self, die, scale):
        self.scale = scale
        self.width = int(die[0] * scale) + 1
        self.height = int(die[1] * scale) + 1 + 14
        self.pixels = bytearray(self.width * self.height * 3)

    def put(self, px, py, colour):
        self.pixels[(py * self.width + px) * 3:(py * self.width + px) * 3 + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        scale = self.scale
        for py in range(max(0, int(y0 * scale)), min(self.height - 14, int(y1 * scale) + 1)):
            for px in range(max(0, int(x0 * scale)), min(self.width, int(x1 * scale) + 1)):
                self.put(px, self.height - 1 - py, colour)

    def point(self, x, y, colour, top=0):
        px = int(x * self.scale)
        py = self.height - 1 - int(y * self.scale)
        if 0 <= px < self.width and top <= py < self.height:
            self.put(px, py, colour)

    def legend(self, colours):
        step = self.width // len(colours)
        for index, colour in enumerate(colours):
            for py in range(self.height - 12, self.height - 2):
                for px in range(index * step + 2, (index + 1) * step - 2):
                    self.put(px, py, colour)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)


def draw(path, die, components, sizes, points, boxes, blockages, scale):
    canvas = Canvas(die, scale)
    fill = canvas.fill
    for blockage in blockages:
        fill(*blockage, (60, 30, 50))
    for name, (master, x, y, _) in components.items():
        size = sizes.get(master)
        if size and size[0] > 10:
            fill(x, y, x + size[0], y + size[1], (45, 45, 45))
    for unit in sorted(points, key=lambda u: u in ('glue', 'scan', 'rams')):
        colour = UNIT_COLOURS.get(unit, (200, 200, 200))
        for x, y, _ in points[unit]:
            canvas.point(x, y, colour)
    for x0, y0, x1, y1 in boxes:
        fill(x0, y0, x1, y1, (255, 255, 255))
    canvas.legend(list(UNIT_COLOURS.values()))
    canvas.save(path)
    return list(UNIT_COLOURS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--congestion')
    parser.add_argument('--out', required=True, help='prefix of the reports and picture')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    for path in [args.def_path] + args.lef + ([args.congestion] if args.congestion else []):
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    sizes = read_sizes(args.lef)
    die, components, nets, blockages = read_def(args.def_path)
    units, points = unit_table(components, sizes)
    summary, families = broadcast_table(components, nets)
    boxes = read_congestion(args.congestion) if args.congestion else []
    legend = draw(args.out + '_units.png', die, components, sizes, points, boxes, blockages,
                  args.scale)
    with open(args.out + '_units.txt', 'w') as out:
        out.write('\n'.join(units) + '\n')
        out.write('picture legend, west to east: ' + ' '.join(legend) + '\n')
    with open(args.out + '_broadcast.txt', 'w') as out:
        out.write('\n'.join(summary + [''] + families) + '\n')
    if args.congestion:
        with open(args.out + '_congestion_map.txt', 'w') as out:
            out.write('\n'.join(congestion_table(boxes, die, 10.0)) + '\n')
    print('\n'.join(units))
    print('\n'.join(summary))
    print('legend, west to east: ' + ' '.join(legend))


if __name__ == '__main__':
    main()
