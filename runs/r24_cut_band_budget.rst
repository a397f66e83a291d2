=====================================================================
R24. ec_cut's bands from its density budget, and legalization
=====================================================================

Run R24 is ec_cut on R20's netlist (the RTL of commit e15edd4) with the
flow of commit 8392794, at 4 threads to the route stage's repair.
Trials E60 to E67 led to it or followed it, on the same netlist. Run R25 built ec_full
again from an empty build folder with the same flow, to show that the
changes, which act on ec_cut only, leave ec_full as signed off. The
figures come from the flow's own reports (fences.rpt, place_timing.rpt,
cts_timing.rpt, route_before_repair.rpt, route_timing.rpt,
repair_timing.rpt, the route stage's congestion report), its logs, and
tools/cell_density.tcl with tools/density_bins.py.

1. Lane bands from the budget
=============================

At 90 um ec_cut's lane bands held 0.614 and 0.619 of their free area with
the repair allowance, and its centre band 0.870 (run R22). Lane bands of
60.48 um (16 rows) move 70,000 um2 from each lane band to the centre band
and bring the three to 0.746, 0.757 and 0.731 (fences.rpt). The placer
then counts more of each band's box as taken, and R22's rule leaves every
band's macros out of its group (band_south 0.875, band_centre 0.904,
band_north 0.866 against PLACE_REGION_UTILIZATION of 0.85). Trial E60 ran
so: 6,706 cells stood over the macros after global placement, and
placement ended at -1.826 ns. It was stopped.

The placer counts every blockage against every region. On the outlines
listed in PLACE_LIFT_BLOCKAGES (ec_cut) the blockages now leave the
database while global placement runs (fences.tcl, lift_blockages), so the
three bands count their macros (0.555, 0.759 and 0.556). In trial E61 they
all returned before legalization: 16 cells stood over the macros, placement
ended at -1.175 ns, and the global route of the placed cells had no
overflow after 7 extra iterations (5.69 m). Legalization had to take the
cells out of the 20 um keep-outs along the pin edges, moved cells
636,793 um in all (R22's ec_full 268,714 um), and left rows packed full
along those edges: 271 bins of 20 um at 0.95 or more against 85 on R22's
ec_full. With the keep-outs left out after global placement, and the
channels between the inner rows' macros restored (trial E65, then R24),
placement ends at -0.132 ns, 147 bins are at 0.95 or more, and the global
route of the placed cells again has no overflow after 7 extra iterations
(5.45 m). The macros' halos (10 um, rows cut) stay.

2. Pins frozen
==============

The west and east pins stand over the span of the centre band that both
outlines share. The flow took it as the overlap of the two outlines' own
centre bands, so E60 and E61, with ec_cut's centre band taller, moved
ec_full's pins too (y from 519.12 to 837.06 um against R22e2's 519.12 to
807.66 um). The span is now a setting (PIN_SPAN_UM, 496.79 to 829.83 um),
the overlap with ec_cut's lane bands at 90 um, and the floorplan stage
fails if it leaves either outline's centre band. ec_full's pins.rpt
from the new flow equals R22e2's line for line (run R25).

3. The tree and legalization
============================

After the clock tree, E61's repair reached -0.664 ns before its
legalization and read -2.296 ns after it. A second round of repair and
legalization on that database (trial E62) reached -0.735 ns and read
-1.835 ns. In packed rows the legalizer takes each resized or new cell to
the nearest free site, up to 213 um away (E61: 263,058 um in all,
R22's ec_full 32,575 um), so a repaired path comes out slower than it was.
Legalization with one site of padding a side on E63's placement (trial
E64) read -12.521 ns and was stopped: the packed areas cannot take the
padding.

Detailed improvement (improve_placement) after that legalization swaps
the moved cells back towards their nets. On E65's tree it took setup from
-2.510 to -1.154 ns and TNS from -104.3 to -21.1 ns, and hold from
+0.010 to -0.146 ns (trial E66). The flow now runs it after the tree's
legalization on the outlines listed in CTS_IMPROVE, repairs hold again
and legalizes, and does the same after the repair on the final global
routes (GRT_REPAIR_IMPROVE).

E61's route stage disabled the tree's wide rule on four of the lane
gates' root nets, a few at a time and 50 iterations each, and had not
converged after 136 extra iterations when it was stopped. On
CTS_NDR_OFF (ec_cut) the tree is built without the rule; the routed
repair takes it off every net in any case. E63 (pins frozen, tree
without the rule, keep-outs restored) and E65 (keep-outs left out) still
overflowed at the route stage: E63 was stopped at 28 extra iterations,
and E65 ended with 964 overflows after 50 (6.92 m), 649 of its 820
congested gcells over lane 0's and lane 1's western weight memories and
u_err, where the legalizer had scattered the lanes' cells. With the
improvement (R24) the route stage's global route has no overflow after
9 extra iterations (5.55 m).

4. Figures
==========

Table 1 gives the stages of ec_cut at the slow corner, on calibrated
wires. R22's row is from runs/r22_macros_in_band_groups.rst.

Table 1. ec_cut by trial

==================================  =========  =========  =========  =========
Stage                               R22        E61        E65        R24
==================================  =========  =========  =========  =========
placed WNS (ns)                     -0.663     -1.175     -0.132     -0.132
placed TNS (ns)                     -10.1      -13.8      -1.9       -1.9
cells over the macros, placed       1,041      16         19         19
20 um bins >= 0.95, placed          n/a        271        147        147
global route of the placed cells    n/a        0, 7       0, 7       0, 7
(overflow, extra iterations)
clock tree WNS (ns)                 -1.777     -2.296     -2.510     -1.187
clock tree TNS (ns)                 -124.3     -208.3     -104.3     -21.9
route stage overflow                2,172      stopped    964        0
route stage extra iterations        50         136        50         9
route stage wire (m)                8.02       n/a        6.92       5.55
after 9_repair WNS / TNS (ns)       n/a        n/a        n/a        -1.476
                                                                     -26.4
after 9_repair hold (ns)            n/a        n/a        n/a        -0.013
==================================  =========  =========  =========  =========

5. R24 at the route stage
=========================

The route stage's global route has no overflow after 9 extra iterations
(5.55 m). It reads -2.015 ns (TNS -99.4, hold -0.446 ns) before its repair,
whose setup pass reaches +0.001 ns. Its antenna repair then put 78 jumpers
and 39 diodes on 94 nets, and the incremental route after the first
diodes stopped with GRT-0232 on seven gcells of lane 1's band below
u_lane1.u_wgt_i's pins (x 310 and 720 um, y 965 to 1,058 um), one track
over capacity each. The antenna repair now takes -allow_congestion on
ANTENNA_ALLOW_CONGESTION (ec_cut). On those detoured routes the stage
ends at -6.455 ns (u_lane1.low_re[13], in that part of lane 1's band).
The repair on the final global routes (9_repair) reaches -2.973 ns before
its legalization, and after the improvement and a second hold pass reads
-1.476 ns (TNS -26.4) on 72 endpoints, hold -0.013 ns. The worst 21
endpoints are paths from rx_valid to the sequencer (u_seq.elapsed,
u_seq.input_*), whose registers stand about 340 um east and 150 um south
of the pin.

The congestion picture of the route stage (doc/images/congestion_r24_cut_route.png,
drawn by tools/congestion_map.tcl and tools/congestion_map.py from
9_grt.odb) shows where the routes now crowd: the lane bands, above all
their western halves between u_lane1.u_wgt_i and u_err and between
u_lane0.u_wgt_i and u_ring, are at 0.85 of capacity and over, and the
centre band lies mostly below 0.5. The budget balances the bands' cells,
but the lanes' product logic needs more routing per cell than the centre
band, as E35 and E37 found on ec_full. Trial E67 took R24's flow with
lane bands of 75.6 um (20 rows): placement -0.286 ns, clock tree -1.661 ns
(TNS -93.2), and a route stage whose global route had no overflow after
27 extra iterations (5.92 m) but read -5.653 ns and hold -1.348 ns before
its repair. The repair reached -2.835 ns, and the incremental route after
its hold pass stopped with GRT-0232, so the taller bands did not help.
The placement of R24 is doc/images/ec_cut_r24_placed.png.

6. R24's detailed route and routed repair
=========================================

R24 went on to the detailed route although it missed the flow's entry
condition (about -0.3 ns after 9_repair), to learn whether ec_cut's
routes converge on this floorplan. At 7 threads the router's violations
ran 36,196, 13,000, 12,244, 465, 8, 2, 2 and 0 in eight iterations and
30 min 53 s (R22's ec_full: 25,462 to 0 in eight and 27 min 41 s). The
antenna check then found 74 nets over the ratio, and two rounds of diodes
and routing left 0 violations and 0 antenna nets (stage 64 minutes).

The routed repair read, on the extraction scaled for each corner, setup
-1.011 ns at the slow corner (TNS -31.0 ns, 71 endpoints, worst
u_step.partial_x_0[6]), hold -0.022 ns at the slow corner on 6 endpoints
(u_lane0.u_wgt_i B_DIN[3]), slew over on 9 pins and capacitance on 14.
Within its bounds (20 setup endpoints and 20 cells) it leaves setup at
-0.990 ns on 56 endpoints (TNS -24.4 ns), hold met, slew over on 2 pins
and capacitance on 4, before its route. It changed 61 cells (33 for slew
and capacitance, 21 for setup, 7 hold delay cells) and routed its 157
nets to 0 violations and 0 antenna nets in 15 minutes. On the final
extraction (final.spef, timing_func_slow.rpt) the slow corner then reads
-3.838 ns, TNS -10.1 ns, hold -0.024 ns: two drivers in front of
u_seq.mon_data[1] and [2] (_071978_ and _071969_) carry 0.37 and 0.36 pF
after the route and reach 4.98 and 4.87 ns of slew against 2.51. The fast
corner reads +0.192 ns setup and +0.002 ns hold.

7. R24's sign-off run and hand-off views
========================================

The sign-off command's full run on R24's layout (runs/r24_signoff_ec_cut.txt)
ends in SIGNOFF FAIL, with 22 groups passed. DRC (862 rules, the memories
as the kit's black boxes, density not checked), LVS, routing and antennas
pass; each of those groups failed only because signoff/pending still held
R14's row for it, and the rows are removed. Equivalence (6 of 6), gate
simulation (24 of 24), the bench, coverage, mutants, IR (VDD 0.185%, VSS
0.169%) and power (121.6 mW) pass. Table 2 gives what fails.

Table 2. R24's sign-off misses

=====================  ====================================================
Group                  Miss
=====================  ====================================================
slack                  setup -4.463 ns at the slow corner on 22 of 18,181
                       endpoints (TNS -14.05 ns), mon_ready to
                       u_seq.mon_data[2]; -1.175 ns typical on 3; hold
                       -0.033 ns slow on 2 (mon_ready to
                       u_seq.mon_is_response)
electrical             slow slew over on 17 pins (u_seq.mon_data[1] D
                       5.602 ns against 2.507), capacitance on 11
                       (_071978_/Y 414.5 fF against 300); fast capacitance
                       at u_err A_DOUT[20] 106.7 fF against 64
clocks                 typical clock-pin slew 711.7 ps against 150 on 9 of
                       8,688 pins (u_err.rd_data[20]); port register skew
                       0.654 ns slow on 12 of 232 (u_seq.queue_read_pointer[0])
rebuilt                not run: that build held no hand-off views yet;
                       run alone with the committed views (below), it
                       passes 7 of 7
record                 R24's figures against R14's recorded ones (setup
                       -4.463 against -2.223 ns, power 121.55 against
                       105.36 mW, cell area, wire length and endpoints)
=====================  ====================================================

The hand-off views of ec_cut were then built from R24's database (make
handoff-ec_cut) and committed in handoff/ec_cut. The pin proof
(flow/tcl/check_pins.tcl) on ec_full's and ec_cut's final databases (R25,
R24) and on the committed abstracts of R22e2 and R24 passes: "west, east
and south pins unchanged, north pins in the same order". The pin tables
of the integration notes were generated again from those abstracts
(make pin-tables). The routed layout is doc/images/ec_cut_r24_routed.png
(flow/routed_image.py), whose Metal5 crowds over the lanes' western
halves and the history memories, as the congestion picture predicted.

8. R25: ec_full with the same flow
==================================

Run R25 built ec_full from an empty build folder (make gds, then make
handoff-ec_full) on the flow of commit 8392794 before its last three changes
(the keep-outs left out after global placement, the improvement after
the tree and the route stage's repair, and the antenna repair's
congestion), all three of which act only on the outlines that their
settings list, ec_cut. With the pin span frozen its pins.rpt equals
R22e2's, and it gives R22e2's figures at every stage: placed -0.072 ns,
clock tree -0.097 ns, after 9_repair -0.323 ns (TNS -5.284), detailed
route 4,925,028 um and 540,204 vias with 0 violations, the same routed
repair (eco.rpt equal but for its run time, 20 minutes against 22), a
final DEF equal byte for byte to R22e2's, and hand-off LEF and the six
Liberty models equal byte for byte to the committed ones. Its sign-off run
was not repeated.

9. Not done
===========

- runs/signoff.csv still records R14's figures for ec_cut.
- The scan shift simulation of make checks has not been run on R24's
  netlist.
- ec_cut's hand-off views are still R14's, whose west and east pins lie
  where R14's flow put them (y 489.30 to 807.66 um), not at ec_full's.
- E64 and E66 were single sessions on a saved database, not stages of
  the flow. E62, E64 and E66 read timing only; their layouts went no
  further.
