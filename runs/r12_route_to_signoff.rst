==========================================================================
R12. Metal2 at 0.5, detailed route to the end, and sign-off as routed
==========================================================================

1. Change
=========

The route stage's global route takes Metal2 at an adjustment of 0.5 in
place of 0.3 (``GRT_ADJUST_METAL2`` in flow/config.mk). Run R11's layer
adjustments had been lowered against R10's overflow; once R11's floorplan
had none, trial E11 found that 0.5 on Metal2 still converged in 7
iterations of the first global route, with 14% more detoured guide
length, and trial E12 gave 33,954 violations after the detailed route's
first iteration against 44,383 at 0.3 (runs/r11_tree_and_channel.rst,
section 6).

Two changes to the repair stage on the routed layout (flow/tcl/eco.tcl)
came out of this run, section 4:

* the clock tree's non-default rule is taken off every net before the
  stage's incremental global route, which otherwise stopped with GRT-0183;
* ``ECO_REPAIR`` (flow/config.mk, default 1) set to 0 passes the routed
  layout on unchanged.

Excerpts of the stage reports are in runs/r12_reports.txt and of the
sign-off run in runs/r12_signoff_ec_full.txt.

Run R12 is the flow of commit f724060 with ``ECO_REPAIR=0`` on make's
command line, from R10's synthesis netlist (the synthesis inputs are
unchanged), on both outlines. Its ec_full route stage is E12's database
(the same inputs), and ec_cut's clock tree database is E10's, the
committed flow's up to that stage.

2. Route stage
==============

==========================  ==================  ==================
Figure                      ec_full             ec_cut
==========================  ==================  ==================
Placement WNS, TNS          -0.776, -6.1 ns     -0.307, -6.1 ns
Clock tree WNS, TNS         -0.823, -8.9 ns     -0.297, -7.0 ns
Clock tree hold             +0.028 ns           +0.026 ns
First global route          0 overflow, 6       0 overflow, 6
                            extra iterations    extra iterations
Before repair, WNS, TNS     -1.863, -219.7 ns   -1.193, -223.1 ns
After repair and diodes     -1.351, -31.5 ns    -0.911, -22.0 ns
Hold after the stage        -0.003 ns           -0.108 ns
Detoured nets               222, 145.9 mm       213, 121.1 mm
==========================  ==================  ==================

Slack is from the flow SDC at the slow corner, with propagated clocks
after the tree, on global-route parasitics. Detoured nets are those whose
guides exceed three times their HPWL plus 100 um (tools/detours.tcl),
with their guide length beyond HPWL.

3. Detailed route
=================

ec_full's detailed route reached 0 violations after 22 iterations
(33,954 after the first, 1,379 after the sixth, 49 after the thirteenth,
47 for the next three, then 3, 1 and 0), about 1 h 55 min with 7 threads,
pin access included. check_antennas then found 22 nets; two rounds of
diodes and routing took them to 1 and 0, in 10 to 20 minutes a round. R11, with Metal2 at 0.3,
had 109 violations after 20 iterations and 3 hours.

ec_cut's detailed route went from 34,668 violations after the first
iteration to 22 after the twenty-second and 2 after the thirtieth, and
stayed at 2 through the forty-second; the forty-third was running when R12's
figures were taken. ec_cut has no sign-off run in R12.

4. Repair on the routed layout
==============================

On ec_full's nominal extraction the flow SDC reads -2.154 ns (TNS
-155.7 ns) and hold -0.065 ns (eco_before.rpt). The worst path runs from
u_lane1.round_valid through lane 1's estimate queue read multiplexer to
u_fft.input_re[11]: a sg13g2_nand3_1 in lane 1's band drives 0.17 pF
toward the engine, 1.8 ns with a 2.3 ns slew, and an a21oi_2 carries the
word across the upper macro row in another 1.15 ns.

The stage's first attempt stopped in the incremental global route with
GRT-0183 (heap underflow during 3D maze routing) after GRT-0273 had turned
off the non-default rule of some clock nets. With the rule taken off all
223 nets that carry it, the second attempt routed globally. Its repair
took setup to -2.015 ns (TNS -92.1 ns, 184 endpoints, 866 cells sized up),
left the worst path unchanged because buffering failed on its nets
(RSZ-0075, makeBufferedNet), took hold to +0.050 ns with 207 buffers, and
inserted 99 buffers on 75 long wires. The 2,556 nets whose pins changed
were routed again: the detailed route's first iteration had 55,465
violations and its second 26,399, its third 21,610; it was still running
when R12's figures were taken.

Neither layout with the repair could reach sign-off within the run, so
the sign-off layouts of R12 are the routed layouts as they are, with
``ECO_REPAIR=0``.

5. Sign-off
===========

ec_full's layout, routed with 0 violations and 0 antenna nets and not
repaired after routing, went through the full sign-off run (excerpt:
runs/r12_signoff_ec_full.txt). Its verdict is FAIL. Slack, clocks and
electrical are open, on the items of signoff/pending; record failed
because runs/signoff.csv still held R8's figures (and had none for three
figures that the command now gives). A ``--record`` run of the groups that
give figures (bench, size, placement, routing, power, slack, constrained,
exceptions) then wrote R12's figures. Every other group passed: DRC,
LVS, antennas, routing, the grid, IR drop (0.154% on VDD, 0.181% on VSS),
equivalence, crossings, gate-level simulation, coverage and mutants among
them.

==========================  ====================================================
Figure                      ec_full, sign-off
==========================  ====================================================
Setup, func, slow           -2.876 ns, 584 of 13,813 endpoints, TNS -338.8 ns
Hold, func                  fast -0.069 ns on 45 endpoints, typical -0.036 ns
                            on 6, slow -0.027 ns on 4
Slew                        66 pins over at the slow corner (worst 4.093 ns
                            against 2.507), 6 at the typical
Capacitance                 within the limits
Clock-pin slew, typical     192.6 ps on 3 of 6,510 pins (u_err.rd_data[21])
Power, workload             103.3 mW (clock 21.7 mW)
Cell area, core, die        1.094, 3.180, 3.236 mm2
Wire length                 4.426 m
==========================  ====================================================

The worst setup path is the one of section 4. The hold misses end at the
scan input of u_ring's read register (u_ring.rd_data[22] from
u_fft.bf2ii0_line_re[5]). The slew misses sit on nets that the repair
stage's repair_design buffered in its layout, which was not routed again
in time.

The flow's own checks on the routed ec_full: the eight scan chains,
813 to 815 flip-flops long, each shift a pattern out after exactly their
length in simulation; the clock report (on placement estimates) finds
register clock latencies of 3.001 to 3.604 ns at the slow corner, a skew
of 0.604 ns, the port registers within 0.478 ns of each other, and the
macro clocks 0.853 to 1.267 ns ahead of the registers' median (mean
1.021 ns); every clock-tree pin is within Liberty's slew limit at the slow
and fast corners. Utilization by the architecture's definition is 44.7%
on the routed ec_full and 53.0% on ec_cut after its route stage.

6. Trial E13, the route stage's order
=====================================

E13 reads where the route stage loses slack after its repair. A copy of
flow/tcl/route_repair.tcl with a timing summary after each step, on E10's
ec_full clock tree database (R12's), gave:

===================================  ==========  ==========
After                                WNS (ns)    TNS (ns)
===================================  ==========  ==========
First global route                   -1.863      -219.7
repair_design                        -1.413      -218.8
Incremental route                    -1.413      -221.5
repair_timing, setup                 -0.571      -12.2
repair_timing, hold                  -0.571      -12.2
Placement and incremental route      -0.786      -29.4
repair_antennas                      -1.351      -31.5
===================================  ==========  ==========

The router's antenna repair (57 jumpers on 53 nets, 54 diodes, then 8
jumpers and 2 diodes) costs more than half a nanosecond, on the nets of
the lane estimate path among others. Three orders that repaired timing
after the diodes in the same session all stopped with EST-0104
(inconsistent parasitics state): the diodes first, the diodes alone
(``-diode_only``), and the diodes inside the router's incremental mode.

In a session of its own on the saved database, the repair runs. Sizing
and swaps alone gave -1.069 ns after the incremental route; sizing, swaps
and buffering gave -0.481 ns (TNS -5.8 ns) before the route and
-0.566 ns (TNS -23.4 ns) after it, with hold at +0.030 ns and 11 nets with
antenna violations left for the detailed route stage's own rounds. That
is the stage flow/tcl/global_repair.tcl (9_repair) of commit e38e7bb,
run once on R12's ec_full route stage database; its layout was not routed
in detail. On R12's ec_cut route stage database the same stage gave
-0.876 ns (TNS -24.0 ns) against -0.911 ns (TNS -22.0 ns), and hold
-0.029 ns after its incremental route, against a margin of 0.03 ns in
its repair: on ec_cut the stage gains little, and its hold needs a
wider margin.

7. Trials E14 and E15, the lane queue's head register
=====================================================

E14 takes the RTL change of commit c2dab7f (the queue's head word in a
register of its own, doc/plan.rst sections 2.2 and 6.1) with the flow of
commit e38e7bb, on ec_full. The change keeps every port's word in
every cycle: the testbench's twelve runs pass with a simulation assertion
that the head register equals the read multiplexer's word whenever the
queue holds one (seen to fail when inverted: 0 of 12 runs pass), line
coverage is 100% and branch coverage 99.3%, and the mutants give 28 of 30
and 18 of 20 with the same four survivors as before. Synthesis gives
56,268 logic cells and 6,574 flip-flops (R10's netlist: 56,003 and
6,510).

After the clock tree, on placement parasitics, the engine's input
registers no longer miss (R12: -0.004 ns there before routing, -2.876 ns
at sign-off), and the new head registers of lane 1 miss by up to
0.176 ns. The worst paths are the lane multipliers' first stage,
u_lane0.u_cmul.sum_re and carry_re at -1.915 ns (R12: -0.823 ns), with
31 gates and a capture clock 0.48 ns earlier than the launch clock.
The route stage then stopped. Its first global route needed 42 extra
iterations to reach no overflow at 0.5 on Metal2 (R12: 6), and the
incremental route after repair_design failed with GRT-0232 (routing
congestion too high). E14 was not routed further. The route stage at 0.5
on Metal2 therefore has little margin: the placement of a netlist with
64 more flip-flops did not pass it.

Trial E15 ran the route stage of commit e38e7bb on E14's clock tree
database with 0.4 on Metal2 (``GRT_ADJUST_METAL2=0.4`` on make's command
line). The first global route reached no overflow after 22 extra
iterations, but slack before the repair was -15.310 ns (TNS -654.5 ns):
gates of lane 0's multiplier (u_lane0.u_cmul, toward its sum and carry
registers) drove 0.32 to 0.34 pF each, nets of one band that the router
took far round their pins. The setup repair reached -9.738 ns, and the
incremental route after the hold repair stopped with GRT-0232. R12's
route stage read -1.863 ns before its repair, the worst of all paths.
That points at the placement of the head-register netlist in lane 0's
band rather than at the layer adjustment; the cause in that placement was
not found here. The head register was taken out of the RTL again (commit
93a9ec2), so that the committed RTL is R12's, whose route stage
passes.

8. Next steps
=============

* Find why lane 0's band of the head-register netlist routes with such
  detours (E14, E15) before routing the committed RTL and flow in detail;
  read its congestion map and placement density against R12's.
* The lane multipliers' first stage and the clock skew between gated
  branches of a unit: the paths of u_lane0.u_cmul miss by up to 1.9 ns
  after the tree, with the capture clock about 0.5 ns early.
* A repair on the routed layout that changes fewer nets, or none, so that
  its detailed route converges; R12's changed 2,556.
* ec_cut's detailed route, stalled on its last violations.
