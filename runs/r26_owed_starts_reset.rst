======================================================================
R26 and R27. Both outlines laid out again on the RTL of commit e51013d
======================================================================

Runs R26 (ec_full) and R27 (ec_cut) lay out both outlines from one
netlist, the synthesis of the RTL of commit e51013d (owed period starts
kept in a count, LOOP_CYCLES from 16 entries by block number, the reset
synchronizer without an asynchronous clear and the port registers
cleared at a clock edge; block specification, section 11.6), with the
flow of commit 0d196ce: ec_cut loses 45 rows instead of 44, the flow
constraints leave the port-to-port paths of the reset bypass to
sign-off, and the hand-off parasitics scale capacitance alone. Each ran
from an empty build folder in a copy of the tree that differed from the
commit only in a comment of flow/tcl/outline.tcl, at 4 threads and 7
for the detailed route. The figures come from the flow's own reports
(place_timing.rpt, cts_timing.rpt, route_before_repair.rpt,
route_timing.rpt, repair_timing.rpt, route_global.rpt, eco.rpt,
timing_*.rpt) and its logs.

1. Netlist
==========

Flat synthesis gives 63,073 logic cells and 8,951 flip-flops
(1,668,123 um2), against 60,909, 8,688 and 1,640,022 um2 for the RTL of
commit e15edd4 that R22e2 laid out. Of the 263 more flip-flops, the 16
loop-time entries and their flags add 304 and replace 51, the owed-start
count adds 7, the block number 8, and the shorter timestamp saves 5. ec_cut's
die is 2,326.56 x 1,220.94 um (2.841 mm2), 3.78 um lower than R24's.

2. Trials stopped
=================

Trial E68 (ec_full) and E70 (ec_cut) ran the RTL of e51013d's first
version with the flow constraints of commit 0b64f16. After the clock
tree E68 read -1.316 ns, from scan_mode through the reset bypass and
the new gate of mon_valid to the port (and -0.616 and -0.590 ns to
ref_ready and out_valid). These paths run from port to port and exist
in shift mode alone, where sign-off gives them 10 ns, while the flow's
15 ns bound less both ports' budgets and the tree's mean arrival left
them 1.5 ns. The repair then worked on the reset tree: the path from
u_reset_sync.rst_n_stable to the enable of u_gate_step read -1.281 ns.
With those paths left to sign-off (commit 0d196ce), trial E69 reached
-0.061 ns after the clock tree (TNS -0.512). Trial E71 (ec_cut, the same
constraints and 45 rows) placed at -0.482 ns and started the tree's
repair from -6.049 ns on 460 endpoints.

E69 and E71 were stopped when the case owed_limit (255 starts owed)
found that the loop-time entries' 4-bit tag let block p + 254 stand for
block p - 2, so LOOP_CYCLES read 103 where 2,047 was due, and that
mon_valid_register was used before its declaration, which Icarus and
slang reject. Both were mended before R26 and R27 (a 5-bit tag).

3. ec_full, run R26
===================

Table 1 gives R26's stages next to R22e2's (runs/r22_macros_in_band_groups.rst),
the last signed-off layout, on the RTL of commit e15edd4.

Table 1. ec_full, R22e2 and R26

==================================  =========  =========
Stage                               R22e2      R26
==================================  =========  =========
placed WNS / TNS (ns)               -0.072     -0.092
                                    -0.4       -0.6
clock tree WNS / TNS (ns)           -0.097     -0.184
                                    -0.4       -1.2
clock tree hold (ns)                +0.025     +0.031
route stage extra iterations        7          6
route stage wire (m)                6.24       6.31
before the route stage's repair     -1.023     -1.309
WNS (ns)
after 9_repair WNS / TNS (ns)       -0.323     -0.404
                                    -5.3       -4.0
after 9_repair hold (ns)            -0.036     +0.008
detailed route, violations by       25,462 to  25,945 to
iteration                           0 in 8     0 in 6
routed wire (m), vias               4.93,      4.95,
                                    540,204    557,595
==================================  =========  =========

The worst paths after the clock tree are those of R22e2: the step
control's stage 2 (request_spectrum[0][15] to u_step.partial_x_0[23],
-0.184 ns) and mon_ready to u_seq.queue_count (-0.162 ns). The detailed
route (7 threads) left 25,945, 9,127, 7,854, 285, 80 and 0 violations in
54 minutes, and its antenna round put diodes on 27 nets and routed them
clean; the stage took 78 minutes, more than R22's 44 on a machine also
running R27's route stage.

As routed, on the extraction of 10_drt scaled for each corner, the
routed repair (eco.rpt) read setup -0.505 ns at the slow corner on 8
endpoints (TNS -2.020 ns, worst u_lane0.u_hist.u_macro A_ADDR[6]), hold
-0.037 ns at the slow corner on 1, slew over on 6 pins, capacitance on 5
and fanout on 1. It changed 15 cells for the electrical limits and 13 for
setup and put 2 hold delay cells, which left every check met by its own
estimate, and routed the 75 nets it touched to 0 violations and 0
antenna nets in two rounds (46 minutes). The routed layout is
doc/images/ec_full_r26_routed.png (flow/routed_image.py).

The sign-off command's full run on R26 ran after make handoff-ec_full had
built the hand-off views and they had been placed in handoff/ec_full, with
--record, in the copy of the tree (so its lock group had nothing to compare;
run alone in the project it passes 2 of 2). It ends in SIGNOFF FAIL with 27
groups passed and slack and clocks failed (runs/r26_signoff_ec_full.txt), and
its figures are recorded in runs/signoff.csv. Table 3 gives its groups.

Table 3. Sign-off of R26's ec_full

=================================  ==============================================
Group                              Result
=================================  ==============================================
rebuilt, design, size, bench,      pass (the bench 15 of 15 items)
placement, structure
antenna, grid, parasitics,         pass; IR drop VDD 0.153%, VSS 0.145%;
corners, macros, routing, ir,      power 125.3 mW (typical corner, workload
power                              run)
electrical                         pass, 19 of 19 items (worst slew
                                   u_err.u_macro A_DIN[11] 0.554 ns against
                                   0.595, capacitance 282 fF against 300)
slack                              fails 1 of 39 items: setup func slow
                                   -0.090 ns on 1 of 18,710 endpoints
                                   (u_frame.error_return[1] to
                                   u_fft.input_re[4]); typical +0.806 ns, fast
                                   +1.204 ns; hold +0.014 ns slow, +0.042 ns
                                   typical, +0.013 ns fast
clocks                             fails 1 of 10 items: port register skew in
                                   shift mode at the slow corner, 0.788 ns
                                   against 0.6, 93 of 8,951 port registers over
                                   (u_lane0.state_upper_held[25] at 4.923 ns,
                                   mean 4.135); func mode 0.390 ns against 0.5
                                   on 240; typical clock-pin slew 94.5 ps
coverage, mutants                  pass (29 of 30 and 19 of 20 caught)
crossings, equiv, rtl, gatesim     pass (equiv 6 of 6, gate simulation 24 of 24)
exceptions, constrained, sdc       pass
lvs                                pass, 12 of 12, the memories as the kit's
                                   black boxes
drc                                pass, 3 of 3, in 69 minutes
=================================  ==============================================

scan_en is timed in shift mode since commit 0d196ce, so the clocks group
holds every scan flip-flop to the port register limit, 3% of the 20 ns
period. The register tree spreads over 1.533 ns at the slow corner (make
handoff-clocks; the 240 port registers of func mode over 0.513 ns), and 93
registers stand more than 0.6 ns from the mean. The setup miss lies on a
path that the routed repair's estimate had met.


4. ec_cut, run R27
==================

Table 2 gives R27's stages next to R24's (runs/r24_cut_band_budget.rst),
the same floorplan rules with 44 rows cut on the RTL of commit e15edd4.

Table 2. ec_cut, R24 and R27

==================================  =========  =========
Stage                               R24        R27
==================================  =========  =========
placed WNS / TNS (ns)               -0.132     -0.149
                                    -1.9       -1.1
clock tree WNS / TNS (ns)           -1.187     -1.357
                                    -21.9      -62.2
clock tree hold (ns)                +0.019     +0.022
route stage extra iterations        9          13
route stage wire (m)                5.55       5.70
before the route stage's repair     -2.015     -2.631
WNS / TNS (ns)                      -99.4      -233.7
before the route stage's repair,    -0.446     -0.542
hold (ns)
==================================  =========  =========

The route stage's repair put 120 buffers on 86 nets for slew and
capacitance, took setup from -2.823 ns on 277 endpoints to -0.399 ns on
7 (worst u_lane0.u_wgt_q.u_macro B_ADDR[2]) by sizing 226 cells, and
hold from -0.655 to -0.134 ns. Its legalization moved cells up to
196.2 um (total 83,780 um). The incremental global route that follows had
not ended 105 minutes later, with no output in the log, and the run was
stopped, since a detailed route, the routed repair and sign-off could no
longer finish in this session. R24 had the same stage end in 9 extra
iterations. The tree reads 0.17 ns and 40 ns of TNS worse than R24's, on
the 3.78 um lower die and the larger netlist, and the lanes' bands are
again where the paths end (u_lane0.middle_re[14], the lane memories'
addresses).

5. Not done
===========

- R27 (ec_cut) has no detailed route, routed repair, hand-off views or
  sign-off run; ec_cut's committed views and pending rows remain R24's.
- The flow's final timing reports (make final) were not run on R26; the
  figures above come from the flow's stage reports and the sign-off run.
- make model-compare was not run on R26's views, so the model rows of
  the integration notes (Table 8) are still those of R22e2 and R24.
- The scan shift simulation ran on R26's 9_repair netlist (8 chains of
  1,118 and 1,119 flip-flops, every chain shifting its pattern after
  exactly its length), not on the final netlist after the routed
  repair's 30 cell changes.
- The routed repair met setup by its own estimate, and sign-off read
  -0.090 ns on one endpoint; no further repair was run.
