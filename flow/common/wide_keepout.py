#!/usr/bin/env python3
"""Keep-outs beside the wide clock wires of a routed top, for flow/common/eco_keepout.tcl.

The wide clock rule (clock_3w2s) draws the inner clock nets 96 nm wide on M6 and M7
with 64 nm of spacing, the LEF wants 72 nm beside a wire wider than 32 nm there, and
the detailed router keeps a default-width neighbour two tracks away, 64 nm from the wide
wire. This reads the routed DEF and writes two files:

- KEEPOUTS: one routing obstruction per line (layer x1 y1 x2 y2, database units) along
  each side of each wide wire, from 32 to 64 nm beyond its edge, and across each end,
  so that a neighbour routed beside it keeps 32 nm from the obstruction, and so at least
  96 nm from the wide wire (the next track); obstructions that would touch a wide wire
  are left out.
- NETS: the signal nets with an M6 or M7 wire within 72 nm of a wide wire (88 nm, for
  the enclosure of a via at a wire's end), whose wires the stage removes and routes
  again. Clock nets are left as they are.
"""
import argparse
import re
import sys

HALF = 48       # half the wide wire's width, nm
GAP = 32        # the obstruction starts this far from the wide wire's edge
DEPTH = 32      # and is this deep
NEED = 72       # the LEF's spacing beside a wide wire
VIA_MARGIN = 16 # a via's enclosure beyond a wire's end, which the DEF's segments leave out
DEFAULT_HALF = 16
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)')


def segments(def_text):
    """Yield (net, wide, layer, rect) for each M6 or M7 wire segment of the NETS section."""
    start = def_text.find('\nNETS ')
    end = def_text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        sys.exit('wide_keepout: no NETS section in the DEF')
    for block in def_text[start:end].split('\n    - ')[1:]:
        head = block.split('\n', 1)[0]
        name = head.split()[0]
        wide = 'NONDEFAULTRULE clock_3w2s' in head
        clock = 'USE CLOCK' in head
        for line in block.split('\n'):
            found = re.search(r'(?:ROUTED|NEW)\s+(M6|M7)\s+(\(.*)', line)
            if not found or 'TAPER' in line or 'RECT' in line:
                continue
            points = POINT.findall(found.group(2))
            if len(points) != 2:
                continue  # a via alone
            (x1, y1, e1), (x2, y2, e2) = points
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            half = HALF if wide and e1 else DEFAULT_HALF
            extension = int(e1) if e1 else DEFAULT_HALF
            if y1 == y2:
                rect = (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
            elif x1 == x2:
                rect = (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
            else:
                sys.exit(f'wide_keepout: a diagonal segment of {name}: {line.strip()}')
            yield name, wide and bool(e1), clock, found.group(1), rect


def grow(rect, by):
    return (rect[0] - by, rect[1] - by, rect[2] + by, rect[3] + by)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('def_file')
    parser.add_argument('keepouts')
    parser.add_argument('nets')
    args = parser.parse_args()
    wide = {'M6': [], 'M7': []}
    other = {'M6': [], 'M7': []}
    for name, is_wide, clock, layer, rect in segments(open(args.def_file).read()):
        if is_wide:
            wide[layer].append((name, rect))
        elif not clock:
            other[layer].append((name, rect))
    if not wide['M6'] and not wide['M7']:
        sys.exit('wide_keepout: no wide wire on M6 or M7 in the DEF')
    keepouts = []
    for layer, rects in wide.items():
        for _, (x1, y1, x2, y2) in rects:
            near, far = GAP, GAP + DEPTH
            # both sides and both ends, each a band from 32 to 64 nm beyond the edge
            candidates = [
                (x1 - far, y2 + near, x2 + far, y2 + far), (x1 - far, y1 - far, x2 + far, y1 - near),
                (x2 + near, y1 - far, x2 + far, y2 + far), (x1 - far, y1 - far, x1 - near, y2 + far),
            ]
            for box in candidates:
                if any(overlaps(grow(box, GAP), w) for _, w in rects):
                    continue
                keepouts.append((layer,) + box)
    nets = set()
    for layer, rects in other.items():
        for name, rect in rects:
            if any(overlaps(grow(rect, NEED + VIA_MARGIN), w) for _, w in wide[layer]):
                nets.add(name)
    with open(args.keepouts, 'w') as out:
        for layer, x1, y1, x2, y2 in keepouts:
            out.write(f'{layer} {x1} {y1} {x2} {y2}\n')
    with open(args.nets, 'w') as out:
        for name in sorted(nets):
            out.write(name + '\n')
    print(f'wide_keepout: {sum(len(r) for r in wide.values())} wide segments, '
          f'{len(keepouts)} keep-outs, {len(nets)} nets within {NEED} nm to route again')


if __name__ == '__main__':
    main()
