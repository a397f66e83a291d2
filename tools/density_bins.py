# ==============================================================================
# density_bins.py : standard-cell density in square bins, from cell_density.tcl
# ==============================================================================
# Usage: python3 tools/density_bins.py BOXES... [--bin UM]
#
# For each file: the bins of BIN um (default 20) that have at least half
# of their area free of macros, and how many of them the cells fill to
# 0.95, 0.85 and 0.75 or more of that free area. Fails on an empty file or
# a line it cannot read.

import collections
import sys

args = sys.argv[1:]
size = 20.0
if "--bin" in args:
    at = args.index("--bin")
    size = float(args[at + 1])
    del args[at:at + 2]
if not args:
    sys.exit("usage: density_bins.py BOXES... [--bin UM]")


def load(path):
    cells = collections.defaultdict(float)
    macros = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            try:
                x, y, w, h = map(float, fields[:4])
                block = fields[4]
            except (ValueError, IndexError):
                sys.exit(f"{path}:{number}: line not understood: {line.strip()}")
            if block == "1":
                macros.append((x, y, x + w, y + h))
                continue
            j = int((y + h / 2) // size)
            for i in range(int(x // size), int((x + w - 1e-6) // size) + 1):
                cells[(i, j)] += (min(x + w, (i + 1) * size) - max(x, i * size)) * h
    if not cells:
        sys.exit(f"{path}: no standard cell")
    return cells, macros


for path in args:
    cells, macros = load(path)

    def free(key):
        x0, y0 = key[0] * size, key[1] * size
        area = size * size
        for a0, b0, a1, b1 in macros:
            area -= max(0.0, min(x0 + size, a1) - max(x0, a0)) * max(0.0, min(y0 + size, b1) - max(y0, b0))
        return area

    filled = [area / free(key) for key, area in cells.items() if free(key) >= size * size / 2]
    print(f"{path.split('/')[-1]:<36} bins {len(filled):5d}  >=0.95 {sum(d >= 0.95 for d in filled):4d}"
          f"  >=0.85 {sum(d >= 0.85 for d in filled):5d}  >=0.75 {sum(d >= 0.75 for d in filled):5d}"
          f"  mean {sum(filled) / len(filled):.3f}")
