=======================================================================
R11. Clock buffers by level, scan enable bound, east channel of u_state
=======================================================================

1. Cause
========

Run R10's route stage did not converge: after the clock tree, with the
diodes at the macros, global routing left overflow in lane 1's band above
u_state, while the same routing before the tree had none. Three things in
R10's clock tree database explain it.

* The tree builder, given sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 to
  choose from, took sg13g2_buf_16 for the root, every tree level and every
  leaf (CTS-0050 and CTS-0051 name it for both). ec_cut carried 1,866 of
  them and 25 sg13g2_buf_8, about 85,200 um2 of clock buffers. In the box of
  lane 1's band above u_state (x = 1,512 to 2,296 um, y = 915 to 1,058 um)
  the cells went from 49.7% of the area after placement to 60.0% after the
  tree, 8,544 um2 of it clock cells.
* Most setup misses after the tree were paths from scan_en to the scan
  multiplexers. The flow SDC leaves scan_en free, so that the shift paths get
  hold repair, and so it also timed scan_en's setup at the functional
  period. Sign-off holds scan_en by case analysis in both modes, so none of
  its checks times these paths. On E9's clock tree database (below), 2,816
  of the first 3,003 violating endpoints were scan_en paths (worst
  -0.671 ns, -801 ns of TNS); 187 were functional. The repair after the
  tree and at global route spent its buffers and sizing on them.
* With 140 um channels the upper row (u_err, lane 1's history, u_state) is
  as wide as the core less its edge rows, so u_state ended at the east edge
  row, 23 um from the core's edge. The global router gives a memory's
  gcells no vertical capacity. Nets between lane 1's band and the center
  band east of the channel beside lane 1's history went straight over
  u_state's east end instead: on E9's ec_full, 65 nets crossed its last
  13 gcell columns, about 60 routes a column where the capacity is zero.

2. Changes
==========

* Clock tree (flow/tcl/cts.tcl, flow/config.mk): root sg13g2_buf_16, tree
  levels sg13g2_buf_8, leaves sg13g2_buf_4 (``CTS_ROOT_BUF``,
  ``CTS_TREE_BUF``, ``CTS_SINK_BUF``). A leaf drives at most 8 clock pins
  within the 60 um cluster.
* Flow SDC (constraints/flow.sdc): scan_en's paths are bounded by 15 ns,
  the 20 ns shift period less the port's 5.0 ns budget, as scan_mode's
  already were. Hold on them is unchanged. Sign-off's SDCs are unchanged.
* Upper row (flow/tcl/outline.tcl, ``UPPER_CHANNEL_UM``): channels of
  110 um in place of 140 um, so that u_state ends 82.9 um from the core's
  east edge, as u_echo ends 104.5 um from it in the lower row. The die and
  the other rows are unchanged.

3. Trial E9
===========

E9 is R10's placement (the same databases, copied) with the clock tree
change only. It shows the first change alone, judged at the route stage's
first global route with three extra iterations (a copy of
flow/tcl/route_repair.tcl that stops there, not committed).

==========================  ==================  ==================
Figure                      ec_full             ec_cut
==========================  ==================  ==================
Clock buffer area           not counted         48,000 um2 (R10:
                                                85,200 um2)
Clock tree WNS, TNS         -1.882, -1,285.8    -1.097, -924.4 ns
Clock tree hold             -0.044 ns           +0.021 ns
Overflow, three iterations  1,890               987 (R10: 3,591)
==========================  ==================  ==================

On ec_cut the tree now holds 392 sg13g2_buf_16, 932 sg13g2_buf_8 and 570
sg13g2_buf_4, about 48,000 um2 in place of 85,200, and the box above
u_state holds 56.6% cells in place of 60.0%. Of ec_cut's remaining
overflow, 886 of 987 lay in gcells of zero capacity, vertical routes over
u_state's east end; on ec_full 1,465 of 1,890. A route with 30 extra
iterations on ec_cut had not converged after 79 iterations and was stopped.
This gave the channel change.

The functional misses on E9's ec_full clock tree database start in the
lanes' accumulators: the worst, -1.882 ns, runs from u_lane0.carry_im to
u_lane0.round_word through 25 levels of two-input gates, the rounding add
mapped as a ripple chain; with no wire load the same path in the synthesis
netlist takes 3.85 ns.

Three mapping trials on the synthesis alone, each read for that path's
delay with no wire load, gave no gain and were dropped: a delay target
1.5 ns tighter (the same cells), the mapping without ``dch`` (12.5% more
logic cells), and ``map -F`` at 20 and 100 (3.54 and 3.98 ns).

4. Run R11
==========

R11 is the flow of commit 3e8675c, with the three changes, from R10's
synthesis netlist (the synthesis inputs are unchanged), on both outlines.

==========================  ==================  ==================
Figure                      ec_full             ec_cut
==========================  ==================  ==================
Placement WNS, TNS          -0.788, -7.9 ns     -0.703, -6.8 ns
Clock tree WNS, TNS         -0.852, -14.0 ns    -0.781, -9.7 ns
Clock tree hold             +0.030 ns           +0.029 ns
Macro clock advance, slow   mean 0.972 ns       mean 0.974 ns
Route stage, first route    0 overflow, after   0 overflow, after
                            16 iterations       9 iterations
Before repair, WNS, TNS     -2.088, -290.6 ns   -1.324, -201.1 ns
After repair and diodes     -5.701, -172.8 ns   -1.297, -29.1 ns
==========================  ==================  ==================

Slack is from the flow SDC at the slow corner with propagated clocks after
the tree; before and after repair it is on global-route parasitics.

The route stage's global route converged on both outlines. On ec_full,
its paths after repair run through nets that the router took well round
their pins: the worst, -5.701 ns from u_lane1.u_cmul.p_im[31] to
u_lane1.high_im[21], drives 0.276, 0.218, 0.259 and 0.193 pF on its first
four nets, whose pins lie within about 290 um of each other in lane 1's
band above u_state; net _005580_ (HPWL 286 um) has guides over about
2,300 um. A count of the global-route guides against each net's HPWL
(tools/detours.tcl, section 5) finds
244 such nets on ec_full and 156 on ec_cut, with about 206 and 94 mm of
guides beyond their HPWL. They lie in lane 1's band above u_state, which
after the tree is 52.7% cells against 38.8% in lane 0's band under u_echo
(the same box mirrored), and 38.3% above u_err. That band is also 19 um
lower than lane 0's under u_echo (143 um against 162 um), since the upper
row's shorter memories stand level with the bottom of lane 1's history.

5. Trial E10
============

E10 is R11's flow with u_err and u_state 18.9 um (five rows) lower
(``UPPER_ROW_DROP_UM``), so that lane 1's band above them is 162 um tall,
as lane 0's is under u_echo, and the center band under them 19 um shorter.
It ran on both outlines from the floorplan to the end of the route stage.

==========================  ==================  ==================
Figure, ec_full             R11                 E10
==========================  ==================  ==================
Placement WNS, TNS          -0.788, -7.9 ns     -0.776, -6.1 ns
Clock tree WNS, TNS         -0.852, -14.0 ns    -0.823, -8.9 ns
Route stage, first route    0 overflow, after   0 overflow, after
                            16 iterations       6 iterations
Before repair, WNS, TNS     -2.088, -290.6 ns   -1.910, -230.0 ns
After repair and diodes     -5.701, -172.8 ns   -1.205, -31.0 ns
Detoured nets, excess       244, 206 mm         190, 123 mm
Longest detoured guides     2,434 um            1,404 um
==========================  ==================  ==================

==========================  ==================  ==================
Figure, ec_cut              R11                 E10
==========================  ==================  ==================
Placement WNS, TNS          -0.703, -6.8 ns     -0.307, -6.1 ns
Clock tree WNS, TNS         -0.781, -9.7 ns     -0.297, -7.0 ns
Route stage, first route    0 overflow, after   0 overflow, after
                            9 iterations        7 iterations
Before repair, WNS, TNS     -1.324, -201.1 ns   -1.470, -213.5 ns
After repair and diodes     -1.297, -29.1 ns    -0.984, -24.0 ns
Detoured nets, excess       156, 94 mm          183, 105 mm
==========================  ==================  ==================

A detoured net is one whose global-route guides, summed box by box, are
longer than three times its HPWL plus 100 um; the excess is their length
beyond the HPWL. The count is tools/detours.tcl on the route stage's
databases (9_grt.odb); it reads the guides coarsely, and serves only to
compare runs.

The committed flow takes E10's change after R11; R11's figures are from
commit 3e8675c, before it. E10's layouts were not routed in detail.

6. Detailed route
=================

R11's detailed route (flow/tcl/detail_route.tcl, 7 threads an outline,
both outlines side by side) converged slowly. Violations after each
iteration:

=======  ==============================================================
Outline  Violations, iterations 0 on
=======  ==============================================================
ec_full  43,071; 22,830; 21,079; 4,395; 2,703; 2,113; 1,599; 1,447;
         1,240; 922; 567; 353; 302; 172; 145; 127; 127; 242; 117; 109
ec_cut   43,697; 22,473; 21,003; 5,039; 3,529; 2,737; 2,226; 2,107;
         2,010; 1,794
=======  ==============================================================

R9's ec_full, in the earlier floorplan with Metal2 and Metal3 adjusted by
0.5, began at 17,751 and had none after seven iterations. ec_cut's route
was stopped in its eleventh iteration, about 2.5 hours in, so that
ec_full had the machine; ec_full's was stopped after its twentieth, about
3 hours in, with 109 left (Metal2: 71 shorts and 22 spacing; Metal3 to
Metal5: 16), so that the session's results could land. Neither outline
was extracted, repaired on the routed layout or streamed to GDS, and
neither has a sign-off run; the sign-off figures of record stay R8's.
E10's detailed route of ec_full began at 44,383 violations and was
stopped with the run. Excerpts of the stage reports and logs are in
runs/r11_reports.txt.

Trial E11 repeated only the route stage's first global route on E10's
ec_full clock tree database (the committed flow's), at three sets of layer
adjustments, each routed until it converged (a copy of
flow/tcl/route_repair.tcl that stops there, not committed):

===============================  ==========  =========  ========  ===========
Metal2, Metal3, Metal4 and 5     Iterations  Overflow   Detoured  Wirelength
===============================  ==========  =========  ========  ===========
0.3, 0.3, 0.05 (committed)       7           0          187,      5.633 m
                                                        123 mm
0.5, 0.3, 0.05                   7           0          219,      5.650 m
                                                        140 mm
0.65, 0.5, 0.15                  25          0          522,      5.936 m
                                                        366 mm
===============================  ==========  =========  ========  ===========

At 0.5 on Metal2 the router's Metal2 demand falls from 151,449 to 124,187
for 14% more detoured guide length; at the stock figures the detours
triple. None of them was routed in detail.

Trial E12 ran the committed flow with 0.5 on Metal2 from E10's ec_full
clock tree database through the route stage (-1.351 ns, TNS -31.5 ns
after its repair, against E10's -1.205 and -31.0) and the detailed route's
first iteration: 33,954 violations, against 44,383 for E10 and 43,071 for
R11. It was stopped there, at the end of the session.

7. Next steps
=============

* Run the committed flow (E10's floorplan) clean on both outlines to GDS
  and sign-off.
* Detailed routing: R11's violations are Metal2 shorts and spacing, and
  its global route took Metal2 and Metal3 at an adjustment of 0.3, which
  commit 3ce916e chose to lower R10's overflow. Trial E11 suggests 0.5 on
  Metal2 alone as the first detailed-route trial; the kit's figures at
  size (0.65, 0.5, 0.15) tripled the detours here.
* The macro clock advance ends at 0.97 ns after the twelve buffer steps at
  the macro root: allow more steps, or a larger delay a step.
* Timing: the worst paths left run from a lane's estimate queue through its
  read multiplexer to the engine's input register across a macro row, and
  through the lanes' accumulators, whose rounding add is a 25-level ripple
  chain after mapping.
