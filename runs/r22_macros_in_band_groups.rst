=====================================================================
R22. The macros counted in the band regions at global placement
=====================================================================

Run R22 is ec_full on R20's netlist (the RTL of commit e15edd4) with the
flow of commit e3b1e9c, at 4 threads to the route stage's repair and
7 in detailed route. Trials E55 and E56 are the same netlist and flow with
the change below written inline in place.tcl; E55's placement and clock
tree were run again from the commit (the function macros_join_fences in
flow/tcl/fences.tcl), and gave the same slack to the picosecond (placed
-0.072 ns, TNS -0.419; clock tree -0.097 ns, TNS -0.446, hold +0.025), so
R22's later stages are E55's. The figures come from the flow's own
reports (place_timing.rpt, cts_timing.rpt, route_before_repair.rpt,
route_timing.rpt, repair_timing.rpt), its logs, and tools/cell_density.tcl
with tools/density_bins.py.

1. The change
=============

Run R21 (runs/r21_cells_over_macros.rst) found that the placer takes each
band's region as the box around its fence boxes and counts the macros
inside that box as free area: 4,735 cells stood over the macros after
R20's global placement, and legalization packed them in front of the
memories' pins, where R20's detailed route stalled. The placer's log
shows why: it counts as fixed in a region only the instances of that
region's group (``Fixed instances: 0`` for each band in R20).

Each macro now joins, for global placement only, the group of the band
whose region box holds the largest part of it (macros_join_fences, called
after create_fences; remove_fences takes them out again). The placer then
counts the three macros of each lane band and the four of the inner rows
as fixed in their regions (``Fixed instances: 3``, 4 and 3). It counts
each macro whole, also the part outside the box, and every blockage
against every region, so that band_centre's utilization reads 89.2%
(70% without the macros) and the placer raises its target density to 0.90;
the lane bands stay at 0.75 (67.0% and 69.1%).

- E55, every macro in the group of the region that holds most of it:
  cells over the macros after global placement 3 (R20: 4,735); placed
  -0.072 ns (TNS -0.419); 20 um bins of 0.85 or more after placement 297
  and of 0.95 or more 85 (E54: 457 and 136; R20: 692 and 150).
- E56, only the macros that lie more than half inside a region's box
  (u_ring for band_centre, none of u_echo, u_err and u_state): 306 cells
  over the macros after global placement and placed -0.894 ns (TNS
  -3.862). Rejected.
- On ec_cut E55's rule takes band_centre's utilization, as the placer
  counts it, to 122% with its four macros, and the placer stops
  (GPL-0301). The function therefore leaves a band's macros out of its
  group where the band's cells, widened by the padding, would fill more
  than ``PLACE_REGION_UTILIZATION`` (0.85) of its box less the macros and
  all blockages. It reads 0.579, 0.794 and 0.591 for ec_full's south,
  centre and north bands, and 0.697, 1.075 and 0.712 for ec_cut's, whose
  centre macros therefore stay out.

2. ec_full
==========

================================  =========  =========  =========
Stage (slow corner, calibrated)   R20        E54        R22
================================  =========  =========  =========
placed WNS / TNS (ns)             -0.213     -0.346     -0.072
                                  -2.0       -1.4       -0.419
clock tree WNS / TNS (ns)         -0.412     -0.563     -0.097
                                  -5.0       -3.1       -0.446
clock tree hold (ns)              +0.021     +0.028     +0.025
global route, extra iterations    11         6          7
global route wire (m)             6.85       6.54       6.24
route stage, before its repair    -1.264     -1.362     -1.023
route stage, after its repair     -1.432     -1.395     -0.188
after 9_repair WNS (ns)           -0.649     -1.067     -0.323
after 9_repair TNS (ns)           -11.5      -10.0      -5.3
after 9_repair hold (ns)          0.000      -0.030     -0.036
20 um bins >= 0.85, 9_repair      1,137      888        742
================================  =========  =========  =========

The repair on the final global routes reaches -0.006 ns before its
legalization, which moves cells up to 79.7 um and leaves -0.323 ns, worst
from u_fft.modes_im_inverted[8] to u_fft.out_re[3]. A second repair and
legalization in the same stage (trial E57, on R22's 9_grt database) ended
at -0.346 ns and was not kept. The three bins in front of the weight
memories where R20's detailed route stalled hold 0.55, 0.47 and 0.47
after 9_repair (R20: 0.90, 0.90 and 0.83).

The detailed route (flow/tcl/detail_route.tcl at 7 threads, on the
9_repair database with fill) left 25,462 violations after its first
iteration, 8,200 after its second, 7,532, 186, 6, 1, 1 and 0 after its
eighth, in 27 min 41 s, and the antenna check then found 0 nets; with
the flow's antenna round the stage took 44 minutes. R20 left 44,945,
27,055 and 27,035 after its first three iterations at 14 threads and was
stopped, stalled, at 11,651 after 2 h 59 min; R17, the last routed
layout before this run, took 95 minutes at 10 threads. The routed wire is
4.93 m (Metal2 1.10, Metal3 2.22, Metal4 0.48, Metal5 1.12 m) with
540,204 vias.

3. Repair on the routed layout and sign-off
===========================================

Each sign-off run below is the command's full run on ec_full (all
groups), with its own output folder. The rebuilt group failed in the
first two for want of hand-off views of this layout (no file
build/handoff/ec_full/estuary_ec.lef), and the record group on figures
recorded from earlier layouts.

R22, as routed (``ECO_REPAIR = 0``, the flow of commit e3b1e9c): setup
func slow -0.502 ns on 4 of 18,185 endpoints, TNS -0.892 ns
(u_lane1.init_done_held to u_lane1.u_hist.u_macro A_ADDR[6]); hold fast
-0.036 ns on 4 endpoints and typical -0.008 ns on 1 (u_step.px_new[7] to
u_state.u_macro A_DIN[23]); slow slew over on 2 pins (u_ring.u_macro
A_MEN and A_REN, 0.646 ns against the memory's 0.595 ns) and capacitance
over on 3 (worst u_lane1.step_request Q, 346.3 fF against 300); the
clocks group's typical clock-pin slew and port register skew pass, so
their two pending rows of R17e were to go; routing, antennas, DRC (47
minutes), LVS (the memories as the kit's black boxes), equivalence (6 of
6) and gate simulation (24 of 24) pass.

R22e1, the same layout through the routed repair of commit e3b1e9c
(``ECO_REPAIR = 1``): the stage read setup -0.502 ns on 4 endpoints and
hold fast -0.036 ns on 3 on the extraction scaled for each corner, put
3 buffers on 8 nets for slew, capacitance and fanout, resized 6 cells
for setup, put 13 delay
cells before hold endpoints, and routed the 44 nets it touched clean in
24 minutes. At sign-off setup passes at every corner and mode (+0.032
ns at the slow corner), hold misses by 0.008 ns at the fast corner on 1
endpoint (rx_valid to u_frame.first_valid), slow slew is over on 4 pins
(u_state.u_macro A_DIN[23] at 0.765 ns and A_DIN[24] at 0.719 ns, with
u_ring's A_MEN and A_REN) and capacitance on 2 (u_lane1.step_request Q
346.3 fF, hold18556 X 304.7 fF, a hold delay cell of the route stage).
Three causes, each mended in flow/tcl/eco.tcl (commit 991d1be):

- The stage read the constraints before the parasitics. The port
  budgets count from the register whose clock arrives nearest the mean
  (at_mean_arrival), so without the parasitics another register served,
  and the hold from rx_valid read +0.03 ns at the fast corner against
  sign-off's -0.008 ns; read after them, -0.01 ns.
- A delay cell went to its endpoint instance's origin: for a memory pin
  that is the memory's corner, up to 785 um from the pin, and the delay
  cell's wire put u_state's A_DIN[23] and A_DIN[24] over their slew limit.
  It now goes to the pin.
- The resizer times the routed nets without their wire (EST-0027), so
  repair_design passed the three drivers that the extraction puts over a
  limit. Each driver of a pin over a slew or capacitance limit is now
  sized up to the next drive strength, and one with none stronger (the
  dlygate4sd3_1 hold18556) gets a buffer (``ECO_DESIGN_BUFFER``) for its
  loads.

R22e2, the same routed layout (10_drt) through the routed repair of
commit 991d1be: the stage read setup -0.502 ns on 4 endpoints and hold
fast -0.036 ns on 4 (TNS -0.064 ns, as sign-off's -0.062 ns), sized up
u_err.rd_data[36], u_lane1.step_request (sdfrbpq_1 to sdfrbpq_2) and
_104233_ (a21oi_1 to a21oi_2), buffered hold18556's two loads, resized 6
cells for setup and put 15 delay cells before hold endpoints, and routed
the 66 nets it touched clean (0 violations, 0 antenna nets) in 22
minutes. The stage ran the commit's eco.tcl in make's environment on a
copy of R22's 10_drt database and extraction. Its stages up to 10_drt
are E55's databases, taken as they are under the keys of this commit's
flow, whose scripts up to detailed route differ from E55's only in the
form of macros_join_fences, which gave the same placement and clock
tree; the final, GDS and hand-off stages then ran by make from the
commit.

The hand-off views of this layout were built (``make handoff-ec_full``:
abstract check passed, 158 pins) and copied into handoff/ec_full, and
the pending rows of ec_full's setup, electrical, clock-pin slew and port
skew were taken out of signoff/pending: R22e1 had shown setup and the
clocks passing, and the repair of commit 991d1be had left no pin over an
electrical limit in its own figures. The sign-off command's full run with ``--record``
then ends in SIGNOFF PASS (runs/r22e2_signoff_ec_full.txt), 30 groups
passed, DRC in 43 minutes:

============================  ================================================
Check                         R22e2
============================  ================================================
setup, func, slow / typ /     +0.069 / +0.957 / +1.311 ns (slow: from
fast                          request_spectrum_select[1] to
                              u_step.partial_x_0[16])
hold, func, slow / typ /      +0.102 / +0.060 / +0.011 ns (fast: from
fast                          u_seq.period_count[1] to
                              u_lane1.period_current[1])
slew, capacitance, fanout     no pin over at any corner; worst slew
                              u_err.u_macro A_ADDR[5] 0.545 ns against
                              0.595, capacitance 283.4 fF against 300
clock-pin slew, typical       107.6 ps (limit 150)
port register skew            0.432 / 0.267 / 0.195 ns (limit 0.5)
routing, antennas             0 shorts, 0 opens, 0 antenna nets
DRC, LVS                      pass (the memories as the kit's black boxes)
equivalence, gate simulation  6 of 6 proved; 24 of 24 runs pass
IR drop                       VSS 0.141%, VDD 0.134%
power (workload, typical)     123.3 mW
cell area, wire               1,272,491 um2; 4.93 m, 540,379 vias
============================  ================================================

``make clock-report`` on the final database gives the memories' clock
advance in func mode: mean 0.738 ns (0.633 to 0.792 ns) at the slow
corner and 0.325 ns (0.208 to 0.453 ns) at the fast corner, ahead of the
registers' median, against the plan's 0.8 ns. ``make utilization`` gives
52.0% (1.2725 mm2 of standard cells over 2.4482 mm2 of core less the
macros), against 45% within 5 points: it fails, and signoff/pending
lists it.

4. ec_cut
=========

R22's flow on ec_cut (commit e3b1e9c): the lane bands count their
macros (utilization 0.697 and 0.712 by the function's measure), and
band_centre, at 1.075, leaves its four out, so 1,041 cells stood over
the macros after global placement. Placed -0.663 ns (TNS -10.1), clock
tree -1.777 ns (TNS -124.3, hold -0.003), and the route stage's global
route ended its 50 extra iterations with 2,172 overflows (Metal4 851,
Metal2 601, Metal3 419, Metal5 301) on 8.02 m of wire, and the flow
stopped. Of the overflow in its congestion report, 624 lie at the east
end of u_lane0.u_wgt_i (x 700 to 800 um, y 100 to 300 um) and 431 at the
west edge beside u_ring (x 0 to 100 um, y 400 to 500 um), and the rest
in single overflows along lane 0's band and the strip under the weight
memory; the transform's delay-line nets (u_fft.bf2i0_line_*) are 790 of
the report's 6,702 net entries. With E54's pass on top
(``PLACE_CELLS_OFF_MACROS = 1``, trial E58), 3,065 cells went back into
their bands after the pass, placement read -0.571 ns (TNS -22.4) and the
clock tree -3.943 ns (TNS -467.1); stopped in the route stage. Trial
E59 counted band_centre's four macros too, with the blockages taken out
of the placer's count while it ran (its utilization then read 97.0%, and
the placer raised the band's target density to 0.97): 7 cells over the
macros, placed -0.482 ns (TNS -4.0), clock tree -1.850 ns (TNS -200.9),
and the route stage's global route still overflowing in its third round
of 50 extra iterations; stopped. ec_cut's
centre band holds 0.870 of its free area with the repair allowance
(fences.rpt) against 0.680 on ec_full, and does not place or route at
this floorplan.

5. R23: ec_full from an empty build
===================================

Run R23 is ``make handoff-ec_full`` followed by the sign-off command's
full run, in a copy of the tree of commit bcc61f5 (flow of commit
991d1be) with an empty build folder, at the flow's thread counts. Every
stage gave R22's and R22e2's figures again: synthesis 60,909 logic cells,
placed -0.072 ns, 9_repair -0.323 ns, detailed route 25,462, 8,200 ...
0 violations with the same wire (4,925,028 um, 540,204 vias) and an
extraction that differs from R22's only in its date line, the routed
repair's same 7, 6 and 15 changes on 66 nets, and hand-off views equal
byte for byte to those committed from R22e2. Its sign-off run passed 30
groups and failed one, record, since the copy had been taken before
R22e2's figures were recorded in runs/signoff.csv; its figures line
equals R22e2's to the last digit (runs/r23_signoff_ec_full.txt), so
against the committed file the record group compares equal figures.
``make signoff`` itself builds both outlines and stops at ec_cut's route
stage.

