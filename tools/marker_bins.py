# ==============================================================================
# marker_bins.py : where a detailed route's violations lie
# ==============================================================================
# Usage: python3 tools/marker_bins.py REPORT [BIN_UM [COUNT]]
#
# Reads the router's violation report (detailed_route -output_drc), counts
# its markers by layer and type, and lists the COUNT square bins of BIN_UM
# (default 100 um, 20 bins) that hold most of them, with the running share.
# Fails on a report with no marker or with a marker line it cannot read.

import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: marker_bins.py REPORT [BIN_UM [COUNT]]")
report = sys.argv[1]
size = float(sys.argv[2]) if len(sys.argv) > 2 else 100.0
count = int(sys.argv[3]) if len(sys.argv) > 3 else 20

box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
bins = collections.Counter()
layers = collections.Counter()
kinds = collections.Counter()
kind = None
markers = 0
with open(report) as text:
    for number, line in enumerate(text, 1):
        found = re.match(r"\s*violation type:\s*(.+)", line)
        if found:
            kind = found.group(1).strip()
            continue
        if "bbox" not in line:
            continue
        found = box.search(line)
        if not found or kind is None:
            sys.exit(f"{report}:{number}: marker line not understood: {line.strip()}")
        x = (float(found.group(1)) + float(found.group(3))) / 2
        y = (float(found.group(2)) + float(found.group(4))) / 2
        bins[(int(x // size), int(y // size))] += 1
        layers[found.group(5)] += 1
        kinds[kind] += 1
        markers += 1

if not markers:
    sys.exit(f"{report}: no violation marker")

print(f"markers {markers}")
print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))
print("by type:  " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
print(f"{'x um':>13} {'y um':>13} {'markers':>8} {'share':>6}")
running = 0
for (i, j), n in bins.most_common(count):
    running += n
    print(f"{i * size:6.0f}-{(i + 1) * size:<6.0f} {j * size:6.0f}-{(j + 1) * size:<6.0f} {n:8d} {running / markers:6.2f}")
