=======================================================================
R15. Registered band crossings, density budget and calibrated placement
=======================================================================

1. Changes
==========

Runs R12 and R14 missed setup by 2.2 to 2.9 ns after routing, and their
placed timing (-0.18 to -0.78 ns) did not predict it. Four changes went in
together:

* The RTL registers every word that crosses between a lane's band and the
  centre band at both ends, keeps the estimate queues in the centre band,
  and splits the lane product and the step control into three stages
  (commit 0851293; block specification, sections 6.4 and 11). The loop
  grows from 1,072 to 1,075 cycles. The netlist has 57,781 logic cells
  and 8,053 flip-flops (R10's: 56,003 and 6,510).
* Placement and the clock tree estimate signal wires with a capacitance
  calibrated to the extraction, as the route stage already did (flow/tcl/
  setup.tcl). tools/spef_compare.py compared the placement estimate of R12's
  ec_full (``estimate_parasitics -placement -spef_file`` on 6_place.odb)
  with the extraction of its routed layout:

  ======================  ======  ===========  ==========
  Estimated capacitance   Nets    Capacitance  Resistance
  ======================  ======  ===========  ==========
  0 to 5 fF               44,514  1.403        3.670
  5 to 20 fF              10,510  1.258        1.740
  20 to 50 fF             4,460   1.248        1.086
  50 to 100 fF            2,666   1.120        0.691
  over 100 fF             49      0.673        0.376
  all                     62,199  1.221        1.541
  ======================  ======  ===========  ==========

  With sign-off's 12% on each side, the slow corner takes 1.25 x 1.12 =
  1.40 times the platform's signal wire capacitance and the fast corner
  1.25 x 0.88 = 1.10. The few nets over 100 fF were buffered after
  placement in R12, so their extracted parts are shorter than the nets
  that placement estimated.
* The floorplan is sized from a density budget of the bands (block
  specification, section 8.2, Table 11b), and ec_full puts lane 1's edge
  row at its own north edge, giving the strip above the cut line to its
  centre band. The placer's target density is the densest band of either
  outline plus 0.05, with one site of padding a side during global
  placement.
* The macro clock tree has a leaf buffer for each macro and delay buffers
  in front of it until that macro's advance is within 0.05 ns of 0.8 ns,
  and registers that the tree builder hangs on a branch net get a leaf of
  their own (block specification, section 8.5).

2. Arrangement of the macros
============================

Trial E17 (commit 51ca50b, R10's netlist) put each lane's three memories in
its edge row and only u_ring, u_echo, u_err and u_state at the ends of the
inner rows, with the inner rows placed so that every band got the same
density. Its global route on ec_cut overflowed under the end macros, where
the lane bands were 60 to 100 um tall (doc/images/congestion_e17_cut.png).
Trials E18 and E19 kept the rows of run R14 with the same calibrated wires,
E18 with the budget's density and padding (0.810 on ec_cut, 0.596 on
ec_full) and E19 at the earlier 0.70 without padding. All three are on R10's
netlist, before the clock tree:

=====  =======  ===========  ========  =========  ========  ==========  =====
Trial  Outline  Density      WNS (ns)  TNS (ns)   Overflow  Wire (m)    Usage
=====  =======  ===========  ========  =========  ========  ==========  =====
E17    ec_cut   0.665, pad   -4.061    -708.7     7,581     7.011       39.6%
E18    ec_cut   0.810, pad   -1.718    -135.2     0         5.517       30.7%
E18    ec_full  0.596, pad   -2.951    -611.4     3         6.049       29.5%
E19    ec_cut   0.70         -1.302    -51.5      0         5.156       28.2%
=====  =======  ===========  ========  =========  ========  ==========  =====

Slack is after the placement stage's repair; overflow, wire length and
usage are from the global route of the placed layout (7_grt). The rows of
run R14 were kept. E18's ec_full, at a lower target than its ec_cut, spread
each unit over its band and lost 1.2 ns, so both outlines now take one
target.

3. First run on the changed RTL
===============================

Trial E20 placed ec_cut with the netlist of commit bf1d32a (the changed RTL
before the monitor queue's count change) at 0.931: -1.435 ns (TNS -81.8 ns)
after placement, and 0 overflow at 7_grt with 6.00 m of wire and 33.3%
usage (doc/images/congestion_e20_cut_placed.png). Its clock tree stage gave
these macro advances at the slow corner, where R12's single delay chain had
left 0.77 to 1.27 ns:

==========================  ===========
Macro                       Advance (ns)
==========================  ===========
u_ring                      0.836
u_echo                      0.809
u_err                       0.735
u_state                     0.743
u_lane0.u_hist              0.734
u_lane0.u_wgt_i             0.804
u_lane0.u_wgt_q             0.809
u_lane1.u_hist              0.739
u_lane1.u_wgt_i             0.786
u_lane1.u_wgt_q             0.818
==========================  ===========

70 groups of registers were taken off branch nets. After the clock tree
stage's repair, setup was -2.033 ns (TNS -225.3 ns, lane 0's product
register p_im[41]). The route stage's global route then overflowed: 1,050
after 50 extra iterations, 9.07 m of wire at 52% usage, and the stage
stopped (``FLOW FAIL: global route has 1050 overflows, more than 20``).
A global route of the clock tree database with five iterations
(doc/images/congestion_e20_cut_tree.png) showed the centre band east of the
channel beside u_echo and the lane bands in front of the weight memories
over 85% of their capacity, with 7.45 m of wire against 6.00 m before the
tree.

4. Run R15, ec_full
===================

Run R15 is the flow of commit eecff3b on the netlist of commit 0851293
(57,781 logic cells, 8,053 flip-flops), at 4 threads to the route stage.
Placement took one target density of 0.930 for both outlines (ec_cut's
centre band, 0.880 with the allowance), and ec_full's bands came to 0.597
(south), 0.612 (centre) and 0.576 (north) by the budget. The placed layout
holds 1,135,502 um2 of standard cells, 46.4% of the free core area, and
the 8 scan chains hold 1,006 or 1,007 flip-flops each.

======================  ========  =========  ======  ========  ============
Stage                   WNS (ns)  TNS (ns)   Hold    Overflow  Wire (m)
======================  ========  =========  ======  ========  ============
placement               -1.210    -12.6      n/a     n/a       n/a
clock tree              -1.466    -17.6      +0.020  n/a       n/a
route stage             -2.539    -119.6     +0.014  0         6.46
after 9_repair          -1.170    -73.7      +0.024  0         n/a
======================  ========  =========  ======  ========  ============

Slack is from the flow's SDC on calibrated wires (placement and clock
tree) and calibrated global routes (route stage). The macro advances at
the slow corner came to 0.727 to 0.839 ns. The route stage's repair
reached -1.122 ns before its incremental global route and antenna diodes,
and 9_repair's repair -1.097 ns before its own. An earlier version of this
table gave those two figures as the stages' results. The worst path at the
end of the route stage runs from u_queue0.read_pointer[0] through the
queue's read multiplexer to u_fft.input_re[0], both in the centre band::

    0.452  4.750 v u_queue0.read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    0.549  7.735 v _059315_/Y (sg13g2_nor2_1)
    2.068  9.803 ^ _059316_/Y (sg13g2_nor3_1)       0.128 pF, slew 2.469
    1.705 11.508 v _059317_/Y (sg13g2_nor2_1)       0.119 pF, slew 1.140
    0.218 13.146 v _059354_/X (sg13g2_mux2_1)
           3.814  clock network delay at the capture register (launch 4.298)

Two single-size gates of the select drive long wires at a slew just under
Liberty's limit of 2.51 ns, which repair does not treat as a violation.
The next run holds signal slew to 1.0 ns in the flow's SDC (trial E23).

The detailed route ran at 10 threads, outside make, because the keys of the
earlier stages hold the thread count and a check run at one thread had
rewritten them. Its first iteration took about 20 minutes and left 63,751
violations (R14's ec_full: 54,039, R12's: 33,954). It was stopped in its
second iteration at 56,837, since at that rate it would have run for many
hours, and no layout of this run was extracted.

5. ec_cut on the changed RTL
============================

ec_cut did not pass the route stage's global route in any of three
trials. E20 (0.931, the netlist of commit bf1d32a) stopped with 1,050
overflows after 50 extra iterations. R15's ec_cut was tried twice on the
netlist of commit 0851293:

=====  ==============================  ========  =========  ===========  ==========================
Trial  Change                          Placed    Tree       Tree hold    Route stage
=====  ==============================  ========  =========  ===========  ==========================
E21    lane bands of 75 um, 0.872      -0.990    -1.313     -0.002       overflow left after 96
                                                                         extra iterations, stopped
E22    target 0.800                    -0.455    -1.087     +0.010       overflow left after 134
                                                                         extra iterations, stopped
=====  ==============================  ========  =========  ===========  ==========================

The global router disabled the non-default rule of one clock net after each
round of 50 extra iterations and started again. E22's lower target placed
best, which shows that ec_cut's centre band does not gain from the tighter
packing that ec_full needs. The changed RTL adds about 115,000 um2 to the
placed cells (scan included), and ec_cut's die is already at 2.849 mm2
against the specification's 2.852 mm2 ceiling, so the centre band holds
0.880 of its free area with the allowance, against 0.76 for R10's netlist.

6. Slew limit in the flow's SDC
===============================

Two trials on R15's netlist and flow tested the change that the worst path
of section 4 calls for, a limit of 1.0 ns on signal slew in
constraints/flow.sdc (``set_max_transition 1.0 [current_design]``), which
repair then works to:

=====  =======  ==========  ==========  ==============  ===========================
Trial  Density  Placed      Tree        Route stage     Global route
=====  =======  ==========  ==========  ==============  ===========================
R15    0.930    -1.210      -1.466      -1.170          0 overflow, 30.7% usage
E23    0.930    -0.691      -1.121      -2.613          0 overflow, 31.9% usage
E24    0.750    -0.314      -0.782      not reached     overflow left after 84
                                                        extra iterations, stopped
=====  =======  ==========  ==========  ==============  ===========================

Slack is WNS in ns after each stage's repair (the route stage's after
9_repair), with TNS of -12.6, -17.6 and
-73.7 ns for R15, -6.0, -11.9 and -172.0 ns for E23, and -1.8 and -18.1 ns
for E24. The limit helped placement and the clock tree at either density,
but E23 ended 9_repair at -2.613 ns (its route stage at -3.928 ns) on a
register of lane 0's product
(u_lane0.u_cmul.g_split.partial_im), worse than R15's, and E24's lower
target placed best but needed extra global-route iterations after the
clock tree, where R15's routed at once. Neither change was taken into the
committed flow; the route-stage result of E23 was not traced further.

7. Not run
==========

No layout of the changed RTL reached extraction or a sign-off run, so the
equivalence group, the final netlist's gate simulation and every layout
figure of the sign-off command stay those of runs R12 and R14 (R10's
netlist) in README.md and signoff/pending.
