================================================================================
R31. ec_cut routed: clock balance after the tree, improvement in the route stage
================================================================================

Run R31 lays out ec_cut on the RTL of commit e51013d with the flow of
commit 8d5e41b. Its floorplan, macros, pins, scan and power grid were run
again and are bit for bit those of R27 and R29; its placement is R27's,
whose inputs are the same. Threads: 4, and 7 for the detailed route.

The stages from the clock tree to the detailed route ran with the flow
changes of commit 8d5e41b in a working tree that did not survive the
machine it ran on, and their databases did. The changes were written
again from the run's logs and committed, and those stages' content keys
were set to the committed files. The clock-tree stage was then run again
from the committed files in a build folder of its own, from R27's
placement, at 4 threads, and wrote the same database, byte for byte, and
the same log. The route stage and the repair stage, run again in the
same way from that database, wrote the same logs, line for line but for
their run times, and the same timing reports, but not the same
databases (70,517,595 and 70,517,599 bytes after the route stage), so
the later stages of R31 were not run again from them.

1. Cause
========

ec_cut of run R27 read -1.357 ns (TNS -62.2 ns) after the clock tree,
1.1 ns of it the skew from request_spectrum to u_step.partial_x_0: the
550 registers behind u_gate_step came 0.8 ns before the mean. In run R29
its route stage did not converge. Each repair on its global routes put
cells where the rows were full, the legalization moved some of them by
up to 204 um, and the whole route after it kept 220 and then 576
overflows, the wire growing from 5.76 to 6.36 m
(runs/r28_clock_balance.rst, section 4).

2. Fix
======

* After the tree, before its repair, the registers' clock arrivals are
  drawn towards their mean, as in the routed repair
  (flow/tcl/clock_balance.tcl; CTS_BALANCE, post_cts.tcl).
* In the route stage, each legalization after a repair outside the
  router's incremental mode is followed by detailed improvement, which
  swaps the cells that it moved far back towards their nets, before the
  whole design is routed again (GRT_FRESH_IMPROVE, repair_route.tcl).
* The routed repair's net limit is 350 (ECO_MAX_NETS), for the reason in
  section 4.

The balance report of the tree stage:

::

    before registers 8951, mean 4.099 ns, from mean -0.822 to +0.511 ns, 8 late and 532 early beyond 0.500 ns
    5 x sg13g2_buf_8 below step_clock (550 registers, 0.422 ns short)
    changes 5

3. Clock tree, route stage and detailed route
=============================================

Table 1 sets R31 beside R27 and R29 (the route stage of R27 and R29 ran
on R27's clock tree).

Table 1. ec_cut from the clock tree to the detailed route

==================================  ================  ================  ================
Figure                              R27               R29               R31
==================================  ================  ================  ================
after the tree: setup (ns), TNS     -1.357, -62.2     (R27's tree)      -0.592, -16.4
after the tree: hold (ns)           +0.022            (R27's tree)      +0.026
first global route, overflow        0                 0                 0 (609,368 of
                                                                        1,887,629, 32.28%)
electrical repair: largest move,    incremental,      204.1 um, 576     196.6 um, 0
route after it                      ended             overflows         overflows
timing repair (ns), before/after    -0.399 after      -3.146 / -1.095   -1.651 / -1.465
legalization, largest move;         196.2 um; no end  196.2 um; 220     191.0 um; 0
route after it                      in 105 minutes    overflows         overflows
second electrical repair: largest   not reached       not reached       85.0 um; 0
move; route after it                                                    overflows
global route wire (m), first/last   n/a               5.76 / 6.36       5.84 / 5.47
antenna diodes, route stage         not reached       not reached       42 (96 violations
                                                                        at first)
route stage timing (ns), setup,     stopped           failed            -1.547, -71.9,
TNS, hold                                                               -0.074
repair stage (ns), own reading      not reached       not reached       -1.547 to -1.006
after its route: setup, hold                                            -1.502, -0.052
detailed route                      not reached       not reached       25,442 violations
                                                                        after the first
                                                                        iteration, 0 after
                                                                        3 rounds, 98 min;
                                                                        4.170 m, 537,231
                                                                        vias
==================================  ================  ================  ================

The route stage's repairs still move cells by up to 197 um, but the
improvement after each legalization takes the wire down where R29's grew
(5.84 to 5.47 m) and every route after a repair ends without overflow.
The timing repair's legalization undoes part of its gain: -1.006 ns by
its own reading, -1.502 ns after the route that follows it.

4. Routed repair
================

The routed repair (flow/tcl/eco.tcl) ran in two rounds on ec_cut, and a
third in a trial, each on the extraction of the layout before it, scaled
by 1.12 and 0.88 for the corners as sign-off scales it. The first attempt of the first round
stopped before its route, because the repair had touched 322 nets, more
than the limit of 300 then in force: 210 of them are the nets of 105
hold delay cells. On ec_full of trial E25, 437 nets had kept 31
violations after 95 minutes, and 222 had routed clean (trial E26); the
limit is now 350, and the 322 nets routed clean in two rounds. The
second round left -0.693 ns by the scaled extraction, on a lane 1 weight
memory address behind an sg13g2_o21ai_1 and an sg13g2_nand2_2 that drive
140 and 274 fF, which the second round's reading had not put among its
worst 20 endpoints. Run R31 is the layout after the two rounds of the
committed flow. Run R31e took it through a third round on the
extraction of the second (a 13_eco stage, written for the trial and not
committed). Table 2 gives the three rounds.

Table 2. Routed repair of R31 and R31e, ec_cut

===============================  ================  ================  ================
Figure                           11_eco            12_eco            13_eco (R31e)
                                 (on 10_drt)       (on 11_eco)       (on 12_eco)
===============================  ================  ================  ================
setup, slow, before (ns)         -1.471 on 145,    -0.839 on 87,     -0.693 on 28,
                                 TNS -79.197       TNS -21.003       TNS -3.381
hold, slow / fast, before (ns)   -0.578 / -0.324   -0.745 / -0.292   0.000 / 0.000
slew / capacitance / fanout      19 / 13 / 5       0 / 5 / 1         0 / 2 / 0
over, slow, before
clock arrivals about the mean,   -0.721 to +1.543  -0.573 to +1.783  -0.463 to +1.033
slow (ns)
cells changed: clock,            12, 36, 6, 105    4, 17, 12, 27     0, 11, 18, 0
electrical, setup, hold delay
cells
setup, slow, after the repair    -1.405 on 117     -0.288 on 29      -0.250 on 4
by its own reading (ns)
nets routed again                322               108               47
detailed route                   0 violations, 0   0 violations, 0   0 violations, 0
                                 antenna nets, 2   antenna nets, 2   antenna nets, 2
                                 rounds            rounds            rounds
minutes                          48                43                42
===============================  ================  ================  ================

The third round made the layout worse. Its repair changed 18 cells for setup and
11 for the electrical limits (-0.250 ns on 4 endpoints by its own
reading), but its
legalization moved cells by up to 235.2 um, and after the route the
flow's own timing on the final extraction read -0.753 ns at the slow
corner where R31 reads -0.228 ns: on the same lane 1 address path the
sized-up fanout buffers stand further from their drivers, and
_061807_, an inverter that drove 8 fF in R31, drives 167 fF in R31e.
The two weak gates of the path were not sized. R31 is therefore the
layout of record, and the committed flow keeps two rounds. Each round
on ec_cut legalizes into rows that are 63% full, and the repairs that it
can make are bounded by that, as in the route stage.

The clock balance finds late registers in every round but mends only
stages whose output slew exceeds 0.25 ns. In the third round the 37
registers more than 0.5 ns after the mean have no such stage, and it
changes nothing. The latest port register, u_lane1.weight_new_re[23],
is clocked behind u_lane1.u_gate_stage_c, whose output now passes two
sg13g2_buf_8 in series before its tree: eco_clock_drive21180 of the
first round and eco_clock_drive21321 of the second, 0.370 and 0.219 ns
at the slow corner (final database of R31, flow timing on its nominal
extraction). The balance's mend of a late register behind a gate of the
smallest drive, a buffer at the gate's output, adds that buffer's delay,
and where the gate's slew was not the cause it makes the registers
later; the second round then mended the same stage again. This is the
cause of the port register skew of section 5. A mend that weighs the
buffer's delay against the gain in slew was not run.

The memories' output pins u_lane0.u_wgt_i A_DOUT[17] and u_lane1.u_wgt_i
A_DOUT[16] drive wires of 70 to 91 fF against the memory's limit of 64
fF. Where the driver has no stronger cell, the electrical repair puts a
buffer before its loads at the lower left corner of the driving instance
(eco.tcl), which for a memory is the corner of the macro, not its pin,
and the two pins stay over the limit after every round (Table 2).
Where the buffers came to stand after legalization was not read.
Placing such a buffer at the driver's pin was not run.

5. Final layout and sign-off
============================

The final stage of R31 places the fill and writes the GDS and the
extraction. The flow's own timing on that extraction, one mode and
corner a session (reports/timing_*.rpt), reads setup -0.228 ns (TNS
-1.003 ns) at the slow corner in func mode, +1.085 ns at the fast
corner, +7.187 ns at the slow corner in shift mode, and hold +0.010 ns
or better everywhere. That reading takes the nominal extraction at every
corner; the sign-off command scales capacitance by 1.12 at the slow
corner and reads the same path at -0.693 ns. The routed picture is
doc/images/ec_cut_r31_routed.png.

make handoff-ec_cut built the views of R31, which are committed in
handoff/ec_cut, and make handoff-clocks on them gives Table 3.

Table 3. Clock of R31's ec_cut at the port registers and the macros,
func mode (ns)

=======  ===========  =======================  ==========  =============
Corner   Mean, port   Skew at the port         Macro       Macro advance
         registers    registers                advance,    range
                                               mean
=======  ===========  =======================  ==========  =============
slow     3.555        0.427 (3.356 to 3.783)   1.065       0.955 to 1.199
typical  2.260        0.284 (2.137 to 2.420)   0.675       0.613 to 0.736
fast     1.556        0.214 (1.466 to 1.680)   0.451       0.405 to 0.481
=======  ===========  =======================  ==========  =============

The register tree spreads 1.425 ns at the slow corner (3.088 to 4.513
ns), against 0.866 ns in R28's ec_full; its late end is the subtree of
section 4.

The project's own checks on R31's final database, with the final
database of the R28 build of ec_full where a check takes both outlines:
targets PASS (170.10 um, 12.23% of the height and 45 rows removed, 10
macros inside each outline, VDD and VSS on Metal1, Metal5 and TopMetal1,
90 gates with their test enables from scan_mode); pins PASS (west, east
and south pins unchanged, the 34 north pins in order), on the databases
and on the abstracts of handoff/ec_full and R31's ec_cut; scan-sim PASS on
ec_cut's final netlist (8 chains of 1,118 to 1,120, all exact);
clock-report PASS at each corner on the hand-off extraction (worst clock
slew margin at u_lane1.u_wgt_q A_CLK); utilization FAIL, 63.1% against
55% within 5 points (1.2967 mm2 of standard cells over 2.0551 mm2 of
core less the macros, 79,253 cells, fill left out).

The sign-off command's full run on R31 ran in the copy of the tree, with
R31's views in handoff/ec_cut and signoff/pending holding the three rows
of ec_cut below and the utilization row, with --record. It ends in
SIGNOFF OPEN with 26 groups passed and three open
(runs/r31_signoff_ec_cut.txt); its figures are recorded in
runs/signoff.csv. A run of the slack, electrical and clocks groups
alone, with R24's rows still in signoff/pending, had shown which rows
fail and which no longer do. Table 4 gives the groups.

Table 4. Sign-off of R31's ec_cut

=================================  ==============================================
Group                              Result
=================================  ==============================================
rebuilt, design, size, bench,      pass (rebuilt 7 of 7 views, bench 15 of 15
placement, structure, grid,        items)
antenna, parasitics, crossings,
corners, macros, constrained,
exceptions, sdc, goals
electrical                         open, 13 of 19 items: capacitance over on
                                   u_lane0.u_wgt_i A_DOUT[17] (91.4 fF slow,
                                   82.4 typical, 73.4 fast) and u_lane1.u_wgt_i
                                   A_DOUT[16] (87.9, 79.1, 70.3 fF) against 64,
                                   in both modes; no slew over
slack                              open, 38 of 39 items: setup func slow -0.693
                                   ns on 28 of 18,710 endpoints (TNS -3.35 ns),
                                   u_lane1.init_done_held to u_lane1.u_wgt_q
                                   B_ADDR[1]; typical +0.636 ns, fast +1.085
                                   ns; shift slow +7.036 ns; hold +0.038 ns
                                   slow, +0.061 ns typical, +0.010 ns fast
clocks                             open, 8 of 10 items: shift-mode port
                                   register skew 0.984 ns slow and 0.675 ns
                                   typical against 0.6 (u_lane1.weight_new_re[23]
                                   at 5.149 ns, mean 4.166), 0.490 ns fast;
                                   func mode 0.253 ns slow against 0.5 on 240;
                                   register spread 1.425 ns slow; typical
                                   clock-pin slew 141.1 ps against 150
coverage, mutants                  pass (29 of 30 and 19 of 20 caught; the
                                   survivors are rtl/ec_frame.sv:545 and
                                   rtl/ec_queue.sv:64, as in R28)
equiv, rtl, gatesim                pass (equiv 6 of 6, gate simulation 24 of 24)
power, ir                          pass; 120.7 mW (typical corner, workload
                                   run); VDD 0.206% (2.48 mV), VSS 0.181% (2.17
                                   mV)
routing, lvs                       pass (0 opens, 0 shorts; LVS 12 of 12, the
                                   memories as the kit's black boxes)
drc                                pass, 3 of 3, 862 KLayout rules, in 71
                                   minutes
=================================  ==============================================

ec_cut is not signed off. Its three misses are listed in signoff/pending
with their figures, and their causes are in section 4: the weak gates on
the lane 1 address path, which the two rounds did not size and a third
round made worse; the buffer for a memory pin placed at the memory's
corner; and the clock balance's buffers at the output of
u_lane1.u_gate_stage_c. Each needs a change of the routed repair
(eco.tcl, clock_balance.tcl) and a new run of the repair stages of
ec_cut; none was run.
