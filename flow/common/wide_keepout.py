#!/usr/bin/env python3
"""Keep-outs beside the wide clock wires of a routed top, for flow/common/eco_keepout.tcl.

The wide clock rule (clock_3w2s) draws the inner clock nets 96 nm wide on M6 and M7.
The tech LEF's spacing table wants 72 nm from any shape to a wire wider than 32 nm
there, and the detailed router leaves a few default-width neighbours two tracks away,
64 nm from the wide wire: r18's 800 MHz top kept 20 such places after routing, on 10
signal nets. This reads a routed DEF (and the tech LEF, for the M6 and M7 enclosures of
the vias) and writes two files:

- NETS: the signal nets that have a wire or a via's enclosure on M6 or M7 less than
  72 nm from a wide wire of another net, measured edge to edge (corner to corner where
  the two do not run side by side). The stage removes their wires and routes them again.
  Clock nets are left as they are.
- KEEPOUTS: routing obstructions (layer x1 y1 x2 y2, database units), from 32 to 64 nm
  beyond each long side of each wide wire, along its length, so that a net routed again
  keeps 32 nm from the obstruction and so at least 96 nm from the wide wire (the next
  track); and the same band across the end of each wide wire that one of the listed
  nets comes near beyond its end, unless that band would touch a clock net's shape.
  A side band that would overlap another clock net's wide wire is left out.

The stage runs up to three passes, each reading the DEF that the pass before wrote; a
pass with no net listed ends it. The counts go to standard output.
"""
import argparse
import collections
import re
import sys

HALF = 48       # half the wide wire's width, nm
GAP = 32        # the obstruction starts this far from the wide wire's edge
DEPTH = 32      # and is this deep
NEED = 72       # the LEF's spacing beside a wire wider than 32 nm on M6 and M7
DEFAULT_HALF = 16
LAYERS = ('M6', 'M7')
GRID = 2000     # bin size of the spatial index, nm
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)')


def lef_vias(path):
    """The M6 and M7 rectangles of each via of the tech LEF, in nm about its origin."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['VIA'] and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = {}
        elif words[:1] == ['END'] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ['LAYER']:
            layer = words[1]
        elif name and layer in LAYERS and words[:1] == ['RECT']:
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
            vias[name][layer] = (x1, y1, x2, y2)
    if not vias:
        sys.exit(f'wide_keepout: no VIA in {path}')
    return vias


def shapes(def_text, vias):
    """Yield (net, kind, layer, rect) for each M6 or M7 shape of the NETS section, where
    kind is 'wide' (a wide clock wire), 'clock' (another clock shape) or 'signal'."""
    start = def_text.find('\nNETS ')
    end = def_text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        sys.exit('wide_keepout: no NETS section in the DEF')
    for block in def_text[start:end].split('\n    - ')[1:]:
        head = block.split('\n', 1)[0]
        name = head.split()[0]
        ndr = 'NONDEFAULTRULE clock_3w2s' in head
        kind = 'clock' if 'USE CLOCK' in head else 'signal'
        for line in block.split('\n'):
            found = re.search(r'(?:ROUTED|NEW)\s+(M5|M6|M7)\s+(\(.*)', line)
            if not found or 'RECT' in line:
                continue
            points = POINT.findall(found.group(2))
            if len(points) == 1:
                via = re.search(r'\)\s+(\S+)', found.group(2))
                if not via:
                    continue
                if via.group(1) not in vias:
                    sys.exit(f'wide_keepout: via {via.group(1)} of {name} is not in the tech LEF')
                x, y = int(points[0][0]), int(points[0][1])
                for layer, (x1, y1, x2, y2) in vias[via.group(1)].items():
                    yield name, kind, layer, (x + x1, y + y1, x + x2, y + y2)
                continue
            if found.group(1) not in LAYERS:
                continue
            if len(points) != 2:
                sys.exit(f'wide_keepout: unparsed wire of {name}: {line.strip()}')
            (x1, y1, e1), (x2, y2, e2) = points
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            wide = ndr and bool(e1) and 'TAPER' not in line
            half = HALF if wide else DEFAULT_HALF
            start_ext = int(e1) if e1 else DEFAULT_HALF
            end_ext = int(e2) if e2 else DEFAULT_HALF
            if y1 == y2:
                rect = (min(x1, x2) - start_ext, y1 - half, max(x1, x2) + end_ext, y1 + half)
            elif x1 == x2:
                rect = (x1 - half, min(y1, y2) - start_ext, x1 + half, max(y1, y2) + end_ext)
            else:
                sys.exit(f'wide_keepout: a diagonal segment of {name}: {line.strip()}')
            yield name, 'wide' if wide else kind, found.group(1), rect


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gaps(a, b):
    """The gaps between two rectangles along x and y (0 where they overlap along it)."""
    return max(0, max(a[0], b[0]) - min(a[2], b[2])), max(0, max(a[1], b[1]) - min(a[3], b[3]))


class Index:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, item, rect):
        for gx in range(rect[0] // GRID, rect[2] // GRID + 1):
            for gy in range(rect[1] // GRID, rect[3] // GRID + 1):
                self.bins[gx, gy].append(item)

    def near(self, rect, reach):
        seen = set()
        for gx in range((rect[0] - reach) // GRID, (rect[2] + reach) // GRID + 1):
            for gy in range((rect[1] - reach) // GRID, (rect[3] + reach) // GRID + 1):
                for item in self.bins.get((gx, gy), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--lef', required=True, help='the tech LEF')
    parser.add_argument('def_file')
    parser.add_argument('keepouts')
    parser.add_argument('nets')
    args = parser.parse_args()
    wide = {layer: Index() for layer in LAYERS}
    clock = {layer: Index() for layer in LAYERS}
    wide_list = []
    signal = []
    for name, kind, layer, rect in shapes(open(args.def_file).read(), lef_vias(args.lef)):
        item = (name, layer, rect)
        if kind == 'wide':
            wide[layer].add(item, rect)
            clock[layer].add(item, rect)
            wide_list.append(item)
        elif kind == 'clock':
            clock[layer].add(item, rect)
        else:
            signal.append(item)
    if not wide_list:
        sys.exit('wide_keepout: no wide wire on M6 or M7 in the DEF')

    nets = set()
    ends = set()   # (wide item index, side) of ends that a listed net comes near
    position = {id(item): n for n, item in enumerate(wide_list)}
    for name, layer, rect in signal:
        for item in wide[layer].near(rect, NEED):
            _, _, w = item
            dx, dy = gaps(rect, w)
            if dx * dx + dy * dy >= NEED * NEED:
                continue
            nets.add(name)
            horizontal = (w[2] - w[0]) >= (w[3] - w[1])
            if horizontal and dx > 0:
                ends.add((position[id(item)], 'high' if rect[0] >= w[2] else 'low'))
            elif not horizontal and dy > 0:
                ends.add((position[id(item)], 'high' if rect[1] >= w[3] else 'low'))

    near, far = GAP, GAP + DEPTH
    keepouts = []
    skipped = 0
    for n, (name, layer, (x1, y1, x2, y2)) in enumerate(wide_list):
        horizontal = (x2 - x1) >= (y2 - y1)
        if horizontal:
            sides = [(x1, y2 + near, x2, y2 + far), (x1, y1 - far, x2, y1 - near)]
            caps = {'high': (x2 + near, y1 - far, x2 + far, y2 + far),
                    'low': (x1 - far, y1 - far, x1 - near, y2 + far)}
        else:
            sides = [(x2 + near, y1, x2 + far, y2), (x1 - far, y1, x1 - near, y2)]
            caps = {'high': (x1 - far, y2 + near, x2 + far, y2 + far),
                    'low': (x1 - far, y1 - far, x2 + far, y1 - near)}
        for box in sides:
            if any(other != name and overlaps(box, r) for other, _, r in wide[layer].near(box, 0)):
                skipped += 1
                continue
            keepouts.append((layer,) + box)
        for side, box in caps.items():
            if (n, side) not in ends:
                continue
            grown = (box[0] - GAP, box[1] - GAP, box[2] + GAP, box[3] + GAP)
            if any(overlaps(grown, r) for _, _, r in clock[layer].near(grown, 0)):
                skipped += 1
                continue
            keepouts.append((layer,) + box)
    with open(args.keepouts, 'w') as out:
        for layer, x1, y1, x2, y2 in keepouts:
            out.write(f'{layer} {x1} {y1} {x2} {y2}\n')
    with open(args.nets, 'w') as out:
        for name in sorted(nets):
            out.write(name + '\n')
    print(f'wide_keepout: {len(wide_list)} wide segments, {len(nets)} signal nets nearer than '
          f'{NEED} nm, {len(ends)} wire ends among them, {len(keepouts)} keep-outs '
          f'({skipped} left out where they would touch a clock wire)')


if __name__ == '__main__':
    main()
