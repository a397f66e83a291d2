===========================================================================
R14. Global-route estimates calibrated to the extraction, on both outlines
===========================================================================

1. Change
=========

Run R12's ec_full read -1.351 ns after the route stage, -2.154 ns on the
flow's own extraction of the routed layout and -2.876 ns at sign-off, and
its slow-corner slew misses at sign-off (66 pins, worst 4.093 ns against
2.507) were on nets that the route stage's repair had seen within the
limit. Two causes were measured on R12's databases:

* The platform's layer capacitances (setRC.tcl) underestimate this block's
  long nets. tools/spef_compare.py compared the global-route estimate of
  R12's ec_full route stage (``estimate_parasitics -global_routing
  -spef_file``) with the extraction of its routed layout, net by net:

  ======================  ======  ===========  ==========
  Estimated capacitance   Nets    Capacitance  Resistance
  ======================  ======  ===========  ==========
  0 to 5 fF               34,970  0.560        1.688
  5 to 20 fF              19,903  0.906        1.419
  20 to 50 fF             6,210   1.165        1.238
  50 to 100 fF            2,216   1.167        1.095
  over 100 fF             228     1.225        0.829
  all                     63,527  1.001        1.362
  ======================  ======  ===========  ==========

  Ratios are extracted over estimated, summed over the nets of each band
  that both files name. The nets of the slew misses carried 1.3 to 2.2
  times their estimate once routed (for example _006370_, driven by an
  a221oi_1: 0.141 pF estimated, 0.179 pF extracted).

* Sign-off's slow corner takes the extraction's capacitance times 1.12
  (its slow SPEF gives ``*C_UNIT 1.12 PF``, with the same values and
  resistances as the nominal one) and its fast corner times 0.88. The
  flow's final timing reads the nominal extraction at both corners.

The route stage (flow/tcl/route_repair.tcl) and the repair on the final
global routes (flow/tcl/global_repair.tcl) now scale the capacitance of
Metal2 to Metal5 (``set_routed_parasitics`` in flow/tcl/route_common.tcl):
1.34 at the slow corner (1.2 for the long nets, times 1.12) and 0.80 at the
fast corner (0.91 for the nets of 5 to 20 fF, where hold paths run, times
0.88). Resistance stays the platform's, which lies above the extraction on
the longest nets. Placement and the clock tree keep the platform's values,
so their databases are R12's.

Three more changes went in with it (commit 01eab1f):

* The detailed route stops after 30 iterations (``DRT_END_ITER``), and the
  nets named in the violations that are left are routed again from their
  guides, up to two rounds (``DRT_REROUTE_ROUNDS``,
  flow/tcl/detail_common.tcl). R12's ec_cut held two shorts on Metal3
  from its 30th iteration to its 46th, at 20 to 46 minutes an iteration.
* The repair on the final global routes repairs hold to a margin of its own,
  0.1 ns (``GRT_REPAIR_HOLD_MARGIN_NS``): R12's ec_full, repaired to 0.03 ns
  at the route stage, missed hold at sign-off's fast corner by 0.069 ns.
* ``ECO_REPAIR`` is 0: the repair on the routed layout changed 2,556 nets
  of R12's ec_full, and their detailed route did not end.

Run R14 is the flow of commit 01eab1f on both outlines, from R10's
synthesis netlist; its databases up to the clock tree are those of trial
E13, which has the same inputs.

2. Route stage
==============

============================  ==================  ==================
Figure                        ec_full             ec_cut
============================  ==================  ==================
First global route            0 overflow, 6       0 overflow, 6
                              extra iterations    extra iterations
Diodes at the macros          1,109               1,109
Before repair, WNS, TNS       -3.738, -1,243.5    -3.516, -1,212.7
After the route stage         -1.730, -342.3      -2.208, -193.4
Hold after the route stage    -0.062 ns           -0.112 ns
After 9_repair                -2.001, -287.8      -2.108, -248.3
Hold after 9_repair           +0.041 ns           -0.029 ns
============================  ==================  ==================

Slack is in ns, from the flow SDC at the slow corner with propagated
clocks, on the calibrated global-route parasitics, so the rows are not
comparable with R12's. Both repairs reach better figures before their
incremental global route than after it: the route stage's timing repair
ended at -1.616 ns (ec_full) and -1.339 ns (ec_cut), and 9_repair's at
-1.459 ns and -2.144 ns. The hold repair of ec_cut's 9_repair stopped at
-0.028 ns on u_frame.error_hold[11].

The same estimate read on the databases of the flow before this change
gives the gain:

=========================================  ==================  ==================
Database, calibrated estimate              WNS, TNS (ns)       Slew misses
=========================================  ==================  ==================
ec_full, R12's route stage                 -3.137, -747.5      52 pins
ec_full, R14 after 9_repair                -2.001, -287.8      18 pins
ec_cut, R13 after 9_repair                 -2.541, -771.9      67 pins
ec_cut, R14 after 9_repair                 -2.108, -248.3      34 pins
=========================================  ==================  ==================

Run R13 is the flow of commit da9cdc6 with the detailed-route cap, hold
margin and ``ECO_REPAIR`` above, but without the calibration, on ec_cut:
on the platform's capacitances it read -1.001 ns, TNS -34.1 ns after
9_repair. It was stopped in its detailed route once R14's route stage had
given the figures above.

With the calibrated estimate, 764 endpoints of ec_full miss after 9_repair.
By register group (worst slack): the engine's input registers u_fft.input_re
and input_im (-2.001, 32 endpoints), lane 0's multiplier sum and carry
(-1.837, 101), lane 1's (-1.503, 100), the step unit's pair registers
(-0.975, 94), u_err's address (-0.945), the sequencer's data clock gate
(-0.949), and the engine's butterfly lines (-0.2 to -0.8, about 90). The
worst path leaves lane 1's queue read pointer and ends on the engine's
input register; an o21ai_1 of the read multiplexer drives 0.245 pF across
the upper macro row, with a slew of 3.64 ns and 2.70 ns of delay, and the
wire buffer that repair_design put on the net sits at its far end.
Lane 0's multiplier path runs 32 cells from operand_b_re[9] to
carry_re[14], whose last gate, an o21ai_1, drives 86 fF to the register
(1.07 ns).

3. Trial E16: timing-driven global placement
============================================

Trial E16 is R14's flow with ``GPL_TIMING_DRIVEN = 1`` and
``-keep_resize_below_overflow 0`` (so that the placer keeps no buffer that
joins no fence, the failure of trial E3), on ec_full, from synthesis on.

==========================  ==================  ==================
Figure                      R14 (E13's          E16
                            placement)
==========================  ==================  ==================
Placement WNS, TNS          -0.776, -6.1        -0.855, -7.4
Clock tree WNS, TNS         -0.823, -8.9        -0.832, -12.7
Before repair, calibrated   -3.738, -1,243.5    -3.718, -1,222.9
After the route stage       -1.730, -342.3      -2.202, -255.5
After 9_repair              -2.001, -287.8      -2.106, -239.8
Hold after 9_repair         +0.041              +0.037
==========================  ==================  ==================

Slack in ns, flow SDC, slow corner; placement and the clock tree on the
platform's parasitics, the route stage on the calibrated ones. Timing-driven
placement gave 17% less total negative slack after 9_repair and a worst
slack 0.105 ns lower, so it was not taken; it was not routed in detail.

4. Detailed route
=================

The calibrated repair leaves more cells to route: the route stage resized
3,412 cells on ec_full (R12: 1,745) and 9_repair added 999 buffers. The
detailed route of both outlines started from more violations than R12's
ec_full (33,954) and ran its iterations at about twice R12's time, most of
it in the last few percent of each iteration, where a few workers hold the
crowded tiles:

==============  ====================================================
Outline         Violations after each iteration
==============  ====================================================
ec_full         54,039; 30,805; 28,565; 9,792; 6,479; 5,650; 5,128;
                3,937; 3,580; 2,980; 1,500; 1,129; 951; 872; 834; 725
ec_cut, first   56,887; 35,050; 33,210; 14,233; 12,416; 11,249
==============  ====================================================

ec_full's detailed route (7 threads) was still running when these figures
were taken, after 16 iterations in 4 hours 18 minutes, with 725 violations; it has
no GDS and no sign-off run, so ec_full's last sign-off run stays R12's.

ec_cut's first detailed route took about 20 minutes an iteration and had
11,249 violations after six, so it was stopped, and ec_cut was routed
again from the same 9_repair database with four iterations and no reroute
or antenna round, on make's command line::

    make build/ec_cut/final.gds build/ec_cut/timing.done build/ec_cut/routed.png \
        DRT_END_ITER=3 DRT_REROUTE_ROUNDS=0 DRT_ANTENNA_ROUNDS=0

That layout had 14,233 violations and 62 antenna nets left, and goes to
GDS so that ec_cut has a full sign-off run of the current floorplan. Of
the 13,275 violations that sign-off's router check lists, 6,063 lie in
lane 0's band at x = 750 to 1,250 um, y = 100 to 200 um, and 2,617 in lane
1's at x = 250 to 750 um, y = 900 to 1,100 um (lane 0's registers lie at
y = 57 to 295 um and lane 1's at y = 926 to 1,153 um, 10th to 90th
percentile), where the lanes' multipliers and their repair buffers are.

On the nominal extraction of this layout, the flow's own timing
(reports/timing_func_slow.rpt, one corner a session) reads -1.612 ns, TNS
-78.2 ns at the slow corner, against -2.154 ns, TNS -155.8 ns on R12's
routed ec_full; the fast corner's hold reads -0.043 ns.

5. Sign-off of ec_cut
=====================

``signoff run signoff/ec_cut.toml --record`` on R14's ec_cut (excerpt in
runs/r14_signoff_ec_cut.txt):

=======================  ====================================================
Group                    R14 ec_cut
=======================  ====================================================
slack                    setup func slow -2.223 ns, 328 of 13,813 endpoints,
                         TNS -174.5 ns (u_lane1.queue_read_pointer[2] to
                         u_fft.input_re[12]); hold fast -0.039 ns on 3
                         endpoints (R8's ec_cut: -4.550 ns, 536 endpoints)
electrical               slow slew over on 46 pins (worst 3.243 ns against
                         2.507), capacitance over on 2 (347.9 fF)
clocks                   typical clock-pin slew 163.7 ps on 1 of 6,510 pins
antenna                  62 nets over the ratio
routing                  13,275 violations, 4,456 shorts
lvs                      318 shorts
drc                      2,276 markers of 10 rules (M2.b 1,706, M4.b 278,
                         M3.b 209)
ir, power                0.163% VDD, 0.153% VSS; 105.4 mW
bench, coverage,         pass (29 of 30 mutants with one proved equivalent,
mutants, equiv, gatesim  18 of 20)
=======================  ====================================================

With these misses on signoff/pending, a second run of the groups antenna,
routing, lvs, electrical, slack and clocks (``--only``, its own --out) gave
each of them OPEN; drc was not run again.

The project's own checks on this layout (``make scan-sim-ec_cut
utilization pins targets clock-report`` with R12's routed ec_full as the
full outline): 8 chains of 813 to 815 flip-flops shift their pattern;
utilization 54.6% (ec_cut) and 44.7% (ec_full); pins and targets pass.
The clock report gives a register skew of 0.713 ns (2.800 to 3.513 ns) and
a macro clock advance of 0.765 to 1.182 ns, mean 0.934 ns, at the slow
corner; every clock-tree pin is within its slew limit on the flow's
estimate, where sign-off's typical corner finds one over.

6. Next
=======

* The lanes' bands hold the detailed route's violations: their
  multipliers' first stage is the second-worst group of paths and draws
  the most repair. The RTL change for it (doc/plan.rst, section 11) should
  come before more flow work on the bands.
* The crossing from a lane's queue to the engine keeps the worst path on
  both outlines (doc/plan.rst, section 6.1 and 11).
* Both repairs at global route lose 0.1 to 0.5 ns in their own incremental
  route; a second round after it, or a max wire length at the route
  stage's repair_design, is the next flow step to judge at global route.
