#!/usr/bin/env python3
"""Compare the parasitics of two SPEF files net by net.

Usage: spef_compare.py ESTIMATE.spef EXTRACTED.spef

ESTIMATE is written by OpenROAD's estimate_parasitics -global_routing
-spef_file, EXTRACTED by extract_parasitics on the routed layout. For the
nets that both name, the script prints the ratio of extracted to estimated
capacitance and resistance, in all and by the estimated capacitance of the
net. The flow's calibration of its global-route estimates
(flow/tcl/route_common.tcl, set_routed_parasitics) comes from this table.
Exits with 1 on a file that it cannot read or with no net in common.
"""

import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
BANDS = [(0.0, 0.005), (0.005, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 10.0)]


def fail(message):
    print(f"spef_compare: {message}")
    sys.exit(1)


def read_spef(path):
    """Net name -> [capacitance in pF, resistance in ohm]."""
    nets, names = {}, {}
    cap_unit = res_unit = None
    section, current = None, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif section == "map" and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                if cap_unit is None or res_unit is None:
                    fail(f"{path}: a net comes before *C_UNIT and *R_UNIT")
                current = [float(words[2]) * cap_unit, 0.0]
                nets[names.get(words[1], words[1])] = current
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN"):
                section = None
            elif words[0] == "*END":
                section, current = None, None
            elif section == "res" and current is not None and len(words) == 4:
                current[1] += float(words[3]) * res_unit
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def ratio(numerator, denominator):
    return f"{numerator / denominator:6.3f}" if denominator > 0 else "   n/a"


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_compare.py ESTIMATE.spef EXTRACTED.spef")
    estimate, extracted = read_spef(sys.argv[1]), read_spef(sys.argv[2])
    common = [name for name in estimate if name in extracted]
    if not common:
        fail("the two files have no net in common")
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
    print("estimated capacitance  nets    capacitance  resistance   (extracted / estimated)")
    for low, high in BANDS + [(0.0, 10.0)]:
        band = [n for n in common if low <= estimate[n][0] < high]
        if not band:
            continue
        label = "all" if (low, high) == (0.0, 10.0) else f"{low * 1e3:4.0f} to {high * 1e3:5.0f} fF"
        cap = ratio(sum(extracted[n][0] for n in band), sum(estimate[n][0] for n in band))
        res = ratio(sum(extracted[n][1] for n in band), sum(estimate[n][1] for n in band))
        print(f"{label:>21}  {len(band):6d}  {cap:>11}  {res:>10}")


if __name__ == "__main__":
    main()
