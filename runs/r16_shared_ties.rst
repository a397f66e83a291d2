====================================================================
R16. Shared tie cells, and the changed RTL routed and signed off
====================================================================

1. Change
=========

Every flip-flop of the kit has a reset pin, so each register without a
reset holds RESET_B high through a tie cell. The floorplan stage gave each
such pin a tie cell of its own (repair_tie_fanout), 7,604 sg13g2_tiehi
cells on the netlist of commit 0851293, 1,448 of them at macro pins that
the placement stage already shared by position. The floorplan stage now
lets up to eight pins of one register, in bit order, share a tie cell
(``TIE_SHARE``, flow/tcl/floorplan.tcl). Macro pins and ports keep their
own. Of the 7,604 tiehi cells 6,361 are removed, about 46,000 um2 of cells
and as many two-pin nets:

=====================================  ==============  ==============
Figure (ec_cut, fences.rpt)            Before (R15)    Shared ties
=====================================  ==============  ==============
Netlist cells after the floorplan      67,098          60,737
Centre band cells (um2)                618,291         586,592
Centre band density, 25% allowance     0.880           0.836
Lane bands density, 25% allowance      0.597, 0.578    0.572, 0.552
Placement target (densest + 0.05)      0.930           0.886
=====================================  ==============  ==============

Run R16 is the flow of commit b587d47 on the netlist of commit 0851293
(57,781 logic cells, 8,053 flip-flops), at 4 threads to the route stage.
Its ec_full is trial E27 below.

2. Trials
=========

All trials start from the same netlist. Slack is the flow SDC's WNS and TNS
in ns at the slow corner from each stage's report, after its repair and
legalization, on calibrated wires
(placement, clock tree) and calibrated global routes (route stage, after
9_repair). Overflow and wire are from the route stage's global route.

=====  =======  ===============================  ================  ================  ================  ==========================
Trial  Outline  Change against R15               Placed            Clock tree        After 9_repair    Route stage global route
=====  =======  ===============================  ================  ================  ================  ==========================
E27    ec_full  shared ties                      -0.526, -13.1     -0.842, -25.3     -1.147, -66.1     0 overflow, 6.31 m, 29.9%
E28    ec_full  shared ties, placer congestion   -1.523, -64.4     stopped           not run           not run
                from the global router
E29    ec_cut   shared ties                      -0.949, -26.9     -1.578, -101.4    not reached       0 overflow after 29 extra
                                                                                                       iterations, 7.40 m, 42.2%
E30    ec_cut   shared ties, lane bands 75 um    -1.890, -58.7     -1.871, -137.9    not reached       overflow left after 127
                                                                                                       extra iterations, stopped
E31    ec_full  E27's tree, layer adjustments    n/a               n/a               not reached       overflow left after 26
                0.65, 0.5, 0.15                                                                        extra iterations, stopped
E32    ec_full  shared ties, two sites of        -1.082, -21.7     -1.204, -46.7     not reached       overflow left after 92
                padding a side                                                                         extra iterations, stopped
=====  =======  ===============================  ================  ================  ================  ==========================

E29's route stage read -14.898 ns (TNS -743.0 ns) and hold -0.728 ns on
its first global routes. Its repair reached -4.939 ns (TNS -392.2 ns) and
hold -0.195 ns with 1,921 cells sized up and 449 buffers, and the
incremental global route after it had not ended after 70 minutes, when
it was stopped.

Sharing the tie cells took placed and clock-tree slack from R15's -1.210
and -1.466 ns to -0.526 and -0.842 ns (E27) and the route stage from
-1.170 to -1.147 ns, with 2% less wire. The placer's global-route
congestion (E28) found at most 1.04 of capacity before repair and
inflated under 1% of the cells, and its placement came out 1.0 ns worse.
Each change that spread the cells further made the route stage's global
route worse, not better: heavier layer adjustments on E27's own tree
(E31), two sites of padding (E32) and, on ec_cut, lane bands of 75 um
(E30). The congestion map of E27's route stage (doc/images/
congestion_e27_full.png, drawn by tools/congestion_map.tcl and
tools/congestion_map.py from 9_repair.odb) shows 1.2% of the gcells over
capacity, mostly in each lane's logic in front of its two weight
memories, with smaller spots at the south and north pin openings and in
the centre band above u_ring and u_echo and under lane 1's history
memory. These gcells are crowded by routes rather than by cells. The 912
gcells at 0.85 of capacity or more hold 18,505 um2 of cells, 29% of their
area, against about 45% over the core less the macros. Traced back from the registers
they feed, 57% of that area is lane logic (lane 0 25%, lane 1 32% with its
multiplier), 18% is the read registers in front of lane 1's weight
memories, and 15% is the engine. At a lower density the same logic reaches into the channels and
along the macros' pin edges, where the routes between the bands pass.
A global route of five iterations on the clock-tree database of trial
E24 (ec_full at 0.750 with a 1.0 ns slew limit, runs/r15_density_budget.rst)
left 2,517 overflows and shows this (doc/images/congestion_e24_full_tree.png,
same tools). Note that R15's record gives E24's placed and clock-tree slack
as the repair's last figures before legalization; its stage reports read
-0.793 and -1.031 ns.

3. Detailed route of ec_full
============================

E27 went on to detailed route as run R16. With the committed settings
(30 iterations at most, 7 threads) the first iteration left 60,620
violations after 27 minutes and the second 47,179 (R15: 63,751 after the
first). At that rate the route could not end within the run, so it was
started again with ``DRT_END_ITER=6 DRT_REROUTE_ROUNDS=0
DRT_ANTENNA_ROUNDS=0 DRT_THREADS=10`` on make's command line, to give a
routed layout of the changed RTL for extraction and a sign-off run. The
first iteration left the same 60,620 violations at 10 threads as at 7.

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
1          60,620      25
2          47,179      23
3          43,722      23
4          28,803      63
5          26,473      38
6          25,094      37
7          24,654      27
=========  ==========  ========

Minutes are each iteration's own, at 10 threads, after 5 minutes of pin
access. ``DRT_END_ITER=6`` names the last iteration counted from 0, so
the route ran seven, in 4 h 20 min, and ended with 24,654 violations and
45 antenna nets (route_detail.rpt).
The count falls far more slowly than R12's (33,954 after the first
iteration, 1,379 after the sixth, 0 after the twenty-second in 1 h 55 min
at 7 threads, R10's netlist).

4. Sign-off
===========

The capped layout was extracted and streamed out by the flow (make
``build/ec_full/final.gds`` with the same settings), and the sign-off
command read it in two runs with ``--only``: one for size, parasitics,
corners, slack, clocks, electrical, power, ir and routing, one for equiv
and gatesim. drc, lvs and antenna were left out, because the layout holds
the router's violations. Excerpts are in runs/r16_signoff_ec_full.txt.

==============================  ==================  ==================
Figure                          R12, ec_full        R16, ec_full
                                (R10's netlist)     (changed RTL)
==============================  ==================  ==================
Router violations               0                   24,654
Setup, func slow                -2.876 ns, 584      -2.050 ns, 187
                                endpoints           endpoints
Setup TNS                       -338.8 ns           -52.8 ns
Setup, typical and fast         not recorded        +0.876, +1.278 ns
Hold, fast                      -0.069 ns, 45       -0.033 ns, 12
Slow slew over the limit        66 pins             16 pins
Clock-pin slew, typical         192.6 ps, 3 pins    187.3 ps, 7 pins
Clock arrival, slow             not recorded        3.261 ns
Equivalence, gate simulation    pass                pass (6 of 6, 24 of 24)
Static IR drop                  0.181%              0.247%
Power                           103.3 mW            117.4 mW
==============================  ==================  ==================

The worst setup path is again the queue's read pointer through its read
multiplexer to the engine's input register (-2.050 ns), the path for
which Table 15 of the block specification proposes a registered head
word. Hold misses by 0.033 ns on a scan path into u_err's read data
register at the fast corner. The slow slew misses include a weight
memory's data input (1.009 ns against the macro's 0.595 ns), and the two
lanes' control clocks have a root buffer with 16 loads against Liberty's
fanout of 8. u_echo's A_DOUT[20] and [26] drive 78 fF against the
macro's 64 fF. Of the 21,990 violations that the routing group's check
finds, 469 involve a supply net, and nearly all lie in the lanes' bands
in front of the weight memories (x 300 to 500 and 1,800 um at y 200 and
1,100 um) and beside the south opening.

5. Not run
==========

No repair ran on the routed layout. drc, lvs, antenna and the function
groups of the sign-off command were not run on R16, nor the project's
own checks (make checks) or make handoff, so the committed hand-off views
are still those of R12 and R14. ec_cut of the changed RTL has no layout.
