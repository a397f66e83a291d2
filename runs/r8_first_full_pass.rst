======================================================
R8. First full pass to GDS and sign-off, both outlines
======================================================

1. Run
======

Both outlines from one netlist, from synthesis to GDS, with the flow of
commit e1b4512 (``make -j2 final``), four threads a stage and eight in
detailed routing. Two departures, both in the global-route stage: its
setup repair was given ``-skip_buffer_removal`` and the sequence
sizeup, swap, clone for ec_full after the first attempt stopped with GRT-0228
(the change is in the next commit); ec_cut's stage ran before that change, with
unbuffer in its sequence, and passed. The final, GDS and sign-off steps were
started by hand on the stage databases. The sign-off command ran on both
levels in a clone of commit 8279920 whose build folder held these results
(``signoff run signoff/ec_full.toml --out build/signoff/ec_full``, and the
same for ec_cut).

2. Flow figures
===============

Slack from the flow's SDC, slow corner; placement with ideal clocks.

============================  ================  ================
Figure                        ec_full           ec_cut
============================  ================  ================
Logic cells, flip-flops       56,003, 6,510     same netlist
Die                           2,326.56 x        2,326.56 x
                              1,277.64 um       1,122.66 um
Placement WNS, TNS            -0.183, -53.4 ns  -0.458, -753.1 ns
Placement, func.sdc           -0.179, -3.9 ns   -0.412, -21.9 ns
Clock tree WNS, TNS           -0.500, -1,037.7  -0.822, -1,820.5
Global route, before repair   -3.355, -1,893.4  -5.867, -2,710.6
Global route, after repair    -1.803, -1,080.6  -2.238, -984.0
Global-route overflow         0                 4
Detailed route                0 violations,     0 violations,
                              0 antenna nets    0 antenna nets
============================  ================  ================

Clock tree of ec_full at the slow corner, func mode (``make clock-report`` on
8_cts.odb): register insertion delay 2.965 to 3.435 ns (median 3.176), skew
0.470 ns; port registers' skew 0.388 ns; macro clock advance 0.683 to
0.997 ns, mean 0.811 ns.

Utilization by the architecture's definition on the final databases
(``make utilization``): ec_full 52.6%, ec_cut 62.7%, against 45% and 55%
with a tolerance of 5 points, so the check fails on both. Standard cells
grew from 0.824 mm2 in the netlist to 1.151 mm2: the netlist's own cells
0.103 mm2 more after scan replacement, ties and sizing, fanout and wire
buffers 0.117 mm2, clock buffers 0.086 mm2 (1,890 cells), and 0.021 mm2 of
timing and hold repair, port buffers and antenna diodes.

3. Sign-off
===========

Groups that passed on both levels: lock, design, size, bench, placement,
structure, antenna, grid, crossings, equiv, parasitics, corners, coverage,
macros, mutants, constrained, exceptions, sdc, gatesim, power, rtl,
routing, ir, lvs, drc and goals. Not applicable: rebuilt (no view listed),
frozen (nothing frozen), levels (no hardened block) and faults (none
listed). The record group failed because runs/signoff.csv had no row; a
second run with ``--record`` and the groups that give the main figures
wrote it, and it is committed with this record. The drc group took 2,144 s on
ec_full and 1,992 s on ec_cut. Failed on both levels, and listed in signoff/pending:

========================  =======================================  =======================================
Check                     ec_full                                  ec_cut
========================  =======================================  =======================================
slack, setup, func slow   -3.994 ns, 515 endpoints, TNS -457.4 ns  -4.550 ns, 536 endpoints, TNS -425.9 ns
slack, hold               fast -0.082 ns (77), slow -0.173 (11)    slow -0.344 ns (56), fast -0.212 (58)
electrical, slow          slew on 85 pins, capacitance on 6        slew on 287 pins, capacitance on 40
clocks, typical slew      443.9 ps on 11 pins (limit 150)          291.3 ps on 16 pins
========================  =======================================  =======================================

Excerpts of the printed reports are in r8_signoff_ec_full.txt and
r8_signoff_ec_cut.txt (tools/signoff_excerpt.sh). Power, from the
workload's activity: 111.9 mW (ec_full), 115.3 mW (ec_cut).

Worst setup paths: ec_full from u_seq.running to u_seq.g_queue[0], ec_cut
in the step unit (u_step.pair_x_1 to u_step.shift). Worst hold: SRAM data
inputs of lane 1 (B_DIN) and u_state (A_DIN).

4. Finding
==========

Routed slack is far below the estimates that the repairs worked on. On
ec_full, a two-pin net of the sequencer placed 159 um tall was estimated at
27.8 fF of wire at placement and at about 123 fF on its global route, which
leaves through a channel; the global route's estimate of the placed database
gave -3.567 ns where placement gave -0.183 ns. The placer spreads units across the macro
rows, and vertical routes over a macro row exist only in its channels.
Repair on the global route's parasitics recovered 1.55 ns of ec_full's
slack with sizing alone, and extraction of the routed layout read -3.616 ns
again. The next fixes are in the floorplan (keeping each unit's logic within
its band) and in a repair stage on extracted parasitics. Two trials of such
a stage ran on ec_full's routed database: with the extraction in the same
session, detailed routing stopped (DRT-1010, non-orthogonal wires); with the
extraction in a session of its own, 6,716 nets were routed again with 0
violations but 37 antenna nets, hold repair reached +0.030 ns and sizing
moved setup only from -3.165 to -3.122 ns (on the flow SDC). The stage is
not in the flow.

5. Rebuild from a clean checkout (R9)
=====================================

``make -j2 final`` in a fresh clone of commit 674f619 (flow of e190d94)
reproduced R8's figures exactly through the global-route stage of ec_full
(placement -0.183 ns, clock tree -0.500 ns, global route after repair
-1.803 ns, TNS -1,080.6 ns) and ec_cut's through the clock tree. ec_cut's
global-route stage, which in R8 still ran the sequence with buffer removal,
now repairs by sizing only and ends at -4.555 ns (TNS -1,149.4 ns, hold
-0.309 ns) against R8's -2.238 ns, so a rebuild of ec_cut from the committed
flow is worse than the layout that R8 signed off. ec_full's detailed route
then ended, as in R8, with 0 violations and 0 antenna nets after two rounds;
ec_cut was still in detailed routing, and neither outline had reached its
final stage, when this record was written.

