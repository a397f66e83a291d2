==========================================================================
R19. Routed repair on R17, clock nets split, and the committed RTL routed
==========================================================================

1. Changes
==========

Three of the misses of R17's sign-off come from the flow and its
constraints rather than from the logic, and were changed first:

- Recovery at u_reset_sync.rst_n_meta (-0.544 ns). rst_n's input delay
  counted from the mean clock arrival, so the timer added the reference
  pin's clock latency (u_lane0.rounded_re[16], 4.59 ns) to the 5.0 ns bound
  that ``set_max_delay -ignore_clock_latency`` places on the path from the
  pin, which itself takes 0.75 ns. The input delay of rst_n now counts from
  the clock alone (constraints/func.sdc, commit c13e021). On R17's layout
  the sign-off command's slack group then passes recovery, and its sdc,
  constrained and exceptions groups pass (20, 19 and 3 items), with the
  note that rst_n is timed by its bound alone.
- Fanout 16 at clkbuf_0_u_frame.ring_clock, and clock-pin slew of 186.0 ps
  at the typical corner on 12 pins. The tree builder left four nets of R18's
  tree at fanout 16, and the bottom nets of the trees behind clock gates
  spanned up to 1,195 um (135 leaf nets above 200 um). Two causes show on
  R18's placement: a gated tree's registers spread along a lane, and a
  bottom buffer that stands far from a compact group of registers (770 um
  from u_lane0.high_im, whose registers lie within 94 um). cts.tcl now
  halves the loads of such a net along the longer side of their box until
  each group has at most 8 loads within 300 um (``CTS_LEAF_SPAN_UM``),
  gives each further group a copy of the driver fed from the driver's
  input, and moves a far bottom buffer beside its registers (commit
  ae88d47). On R18's placement this leaves no clock net above fanout 8 and
  no leaf net above 300 um but one delay net of 367 um (R19's clock tree;
  R20's leaves one of 387 um).
- Slew to 4.6 ns after the route stage's repair (R18, -5.653 ns at
  u_frame.ring_clearing). Legalizing the cells that the timing repair
  enlarges moves others by up to 126 um, and no electrical repair followed.
  route_repair.tcl now runs repair_design after the timing repair and its
  legalization, in a second incremental global route (commit ae88d47).
  The same step in global_repair.tcl stopped R19's first 9_repair with
  GRT-0232 in that second incremental route, after its timing repair had
  moved cells 53,052 um in all, so it was taken out again there (commit
  5b7ad27) and the routed repair takes what that stage leaves.

2. Routed repair on R17 (R17e)
==============================

The scripted repair on the routed layout (``ECO_REPAIR = 1``, eco.tcl) ran
on a copy of R17's routed ec_full, with R17's flow and constraints (so
rst_n's recovery is still timed as before). It repaired on the extraction
of the routed layout scaled for each corner, legalized, routed the 81 nets
that it had changed, ran an antenna round and wrote the layout in 57
minutes at 10 detailed-route threads. Its own report:

============================  ==========  ==========================
Check (eco.rpt)               Before      After repair, before routing
============================  ==========  ==========================
Setup, slow                   -0.661 ns,  -0.607 ns, 21 endpoints
                              48
Hold, fast                    -0.027 ns,  0.000, none
                              2
Slew over, slow               8 pins      2 pins
Capacitance over, slow        2 pins      1 pin
Cells changed                 n/a         18 for slew and capacitance,
                                          17 for setup, 2 delay cells
                                          for hold
============================  ==========  ==========================

The incremental detailed route went from 4,338 violations after its first
iteration to 0 after the seventeenth; the antenna round found 4 nets and
routed them to 0. The sign-off command then read the repaired layout in two
runs with --only (its timing, electrical, clock, routing and antenna
groups, and its routing, DRC, LVS, equivalence and gate simulation groups):

==============================  ==========================  ==========================
Figure                          R17 as routed               R17e, routed repair
==============================  ==========================  ==========================
Setup, func slow                -0.661 ns, 49 of 18,323,    -0.783 ns, 39 of 18,323,
                                TNS -6.3 ns                 TNS -6.6 ns
Hold, fast                      -0.022 ns on 2              pass
Recovery, func slow             -0.544 ns on 2              -0.550 ns on 2 (SDC as R17)
Slew over, slow                 8 pins                      1 pin (u_state A_DIN[20],
                                                            0.608 ns against 0.595)
Capacitance over                2 pins                      pass
Fanout over                     1 clock net (16)            1 clock net (16)
Clock-pin slew, typical         186.0 ps on 12              186.0 ps on 12
Port skew, slow                 0.529 ns                    0.522 ns
Routing, antenna, DRC, LVS      pass                        pass
Equivalence, gate simulation    6 of 6, 24 of 24            6 of 6, 24 of 24
==============================  ==========================  ==========================

The excerpt is runs/r17e_signoff_ec_full.txt. The copy's signoff/pending
still held the rows of run R16, so the groups whose items all pass under
such a row (antenna, routing, DRC, LVS, hold) fail with "remove the row",
and the open items quote R16's reasons.

The repair closed hold and capacitance and all but one slew pin, but setup
came out 0.122 ns worse than before it, although its own estimate before
routing was 0.054 ns better. The worst path is the same (u_lane0's
weight_high_im[0] into the weight add's saturation): the repair sized
rebuffer18985 up from buf_2 to buf_8, which tripled the load of the
xnor2_1 ahead of it (11.3 to 26.2 fF, 0.262 to 0.372 ns), and the nets
that were routed again came out longer than their estimate. Sizing alone
will not close this path. The layout keeps R17's clock tree, so its fanout
and clock-pin slew misses are unchanged.

3. Run R19
==========

R19 is the flow of commit ae88d47 with global_repair.tcl of commit 5b7ad27
on the netlist of commit d30dc68 (R18's, 57,463 logic cells and 8,780
flip-flops), from R18's placement, whose stage keys are unchanged. During
the flow the snapshot kept the previous func.sdc, whose only change
(rst_n's input delay) times no path in the flow, where constraints/flow.sdc
leaves rst_n's setup and hold false. The clock tree and the route stage ran
at 4 threads, the detailed route at 10.

============================  ==================  ==================
Figure                        R18                 R19
============================  ==================  ==================
Clock tree WNS, TNS, hold     -1.124, -22.1,      -1.124, -25.7,
                              +0.017 ns           +0.017 ns
Clock nets split              none                93 (59 copies)
Leaf nets above 300 um        56                  1 (a delay net)
Clock nets above fanout 8     4                   0
Route stage before repair     -1.816, -311.7,     -1.692, -215.2,
                              hold -0.276         hold -0.244
Route stage after repair      -5.653, -223.7,     -3.027, -308.0,
                              hold -0.236         hold -0.490
After 9_repair                not run             -2.459, -105.5,
                                                  hold -0.005
Detailed route iterations     not run             45,021, 23,500,
0 to 3                                            22,705, 11,045,
                                                  then stopped
============================  ==================  ==================

The timing repair of 9_repair reached -1.186 ns (TNS -14.6 ns, 43
endpoints) at the step control's shift, the path that section 4 shortens,
but the legalization after it moved cells 53,052 um in all and up to 120
um, and the stage ended at -2.459 ns with slews up to 4.3 ns on the nets
into u_ring (B_DIN[2] at 2.41 ns against the macro's 0.60) and at
u_frame.ring_clear_address. Of the 653 cells that moved more than 20 um
between 9_grt and 9_repair, 243 started within 200 um of the west edge at
y 400 to 800 um, beside the west pins and u_ring's north face, 135 more
within 400 um of that edge, and 44 at x 1,800 to 2,000 um in lane 0's band.
The placement had packed rows full in such spots:
in 20 um bins, 161 of 5,320 are full and 665 at 0.85 or more after
placement (mean 0.531), and 303 full and 1,090 at 0.85 or more after
9_repair (mean 0.585), although the placer's target is 0.75. The route
stage's own repair showed the same, at 37,654 um in all and 119 um at
most after its timing repair.

R19's detailed route was stopped in its fifth iteration (after 93
minutes), so that run R20 of section 5, on the current RTL, could take its
threads; R19 has no routed layout.

4. Step control of the committed RTL
====================================

R19's worst path after 9_repair is the path that R18 and the census of
the committed RTL already showed, from u_step.pair_x_1 to u_step.shift.
Plan section 11.5 shortens ec_step's third stage with every cycle kept,
proved equal to the module of commit d30dc68 by make step-proof, and was
merged after R19 had started (commit e15edd4). In the census of ec_full's
placement the step control goes from -0.627 ns to -0.036 ns and the census
from 486 to 372 endpoints above 90% of the period, with its worst (-0.737
ns) now in the lanes (Table 15k). Synthesis of the merged RTL gives 60,909
logic cells and 8,688 flip-flops against 57,463 and 8,780: the units kept
whole grow by 329 cells, and the rest is the flat mapping of unchanged
units, which was not traced. R19 routes the RTL before this change.

5. Run R20
==========

R20 is the flow of commit 5b7ad27 on the RTL of commit e15edd4, which holds
section 4's change, from synthesis on, at 4 threads to the route stage and
14 threads in the detailed route. Slack is the flow SDC's at the slow
corner, on calibrated wires and global routes as before.

============================  ==================  ==================  ==================
Figure                        R17                 R19                 R20
============================  ==================  ==================  ==================
Netlist (commit)              1d11926             d30dc68             e15edd4
Logic cells, flip-flops       57,276, 8,756       57,463, 8,780       60,909, 8,688
Placed WNS, TNS               -0.701, -6.8 ns     -1.292, -11.8 ns    -0.213, -2.0 ns
                                                  (R18's)
Clock tree WNS, TNS, hold     -0.746, -24.3,      -1.124, -25.7,      -0.412, -5.0,
                              +0.021 ns           +0.017 ns           +0.021 ns
Clock nets split              none                93 (59 copies)      92 (55 copies)
Global route                  0 overflow after    0 overflow after    0 overflow after
                              11 extra            14 extra            11 extra
Route stage after its repair  not recorded        -3.027, -308.0,     -1.432, -57.6,
                                                  hold -0.490         hold -0.019
After 9_repair                -1.230, -51.1,      -2.459, -105.5,     -0.649, -11.5,
                              hold -0.061         hold -0.005         hold 0.000
Detailed route, iterations    33,372, 13,129,     45,021, 23,500,     44,945, 27,055,
0 to 5                        13,065, 2,010,      22,705, 11,045,     27,035, 13,828,
                              1,055, 590          stopped             12,232, 11,651,
                                                                      stopped
============================  ==================  ==================  ==================

After 9_repair R20's worst path runs from u_lane0.u_cmul's high-half sum
into its product register (u_lane0.u_cmul.p_re[41], -0.649 ns), and the
stage leaves one slew miss (u_lane0.u_wgt_q B_DIN[2], 0.70 ns against the
macro's 0.60) and one repair buffer at fanout 10. The clock tree's worst
paths are u_frame.head to head_visible (-0.412 ns) and lane 0's product
rows (-0.411 ns); the step control is off the list.

6. Cell area of R17's routed layout
===================================

R17's routed ec_full holds 1,270,144 um2 of standard cells without fill,
51.9% of the core less the macros. The cells are grouped below by master
and by the prefix that each tool gives the instances it adds (a script
over final.odb, not committed). Flip-flops include the clock gates.

=========================================  =======  ==========  ======
Group                                      Cells    Area (um2)  Share
=========================================  =======  ==========  ======
Flip-flops and clock gates                 8,850    559,441     44.0%
Logic from synthesis                       41,133   401,779     31.6%
Repair buffers (fanout, wire, rebuffer,    9,116    146,836     11.6%
input, output)
Clock tree                                 3,040    75,154      5.9%
Buffers and inverters from synthesis       7,394    42,373      3.3%
Hold delay cells                           1,597    26,067      2.1%
Tie cells                                  1,606    11,656      0.9%
Antenna diodes                             1,256    6,837       0.5%
=========================================  =======  ==========  ======

The repair buffers hold 2,347 wire repeaters (69,289 um2, 678 of them
sg13g2_buf_16 and 1,605 sg13g2_buf_8) and 5,459 fanout buffers (54,548
um2, 5,013 of them sg13g2_buf_2). The clock tree holds 186 delay buffers
of sg13g2_buf_16 that the tree builder added to balance its branches
(8,437 um2). Cells would have to shrink by
46,000 um2 to bring the layout to 50%. A power recovery of repair_timing
(``-recover_power 100``) on R17's 9_repair database took 0.9% of the
area and TNS from -44.9 to -998.3 ns, so it was not used.

R20's detailed route left 11,651 violations after its sixth iteration and
was stopped in its seventh, after 2 h 59 min at 14 threads, because it
had stalled (13,828, 12,232, 11,651); R20 has no routed layout or
sign-off run. R17's reached 2,010 violations in its fourth iteration. All
three runs place at the same target density of 0.75, but the larger
netlists pack more rows full. Over 20 um bins of the core less the
macros, with the cells' area as placed (the same script as section 3):

========================  ==========  ==========  ==========  ======
Database                  Bins full   At 0.85 or  At 0.75 or  Mean
                          (0.95 or    more        more
                          more)
========================  ==========  ==========  ==========  ======
R17, placed               107         479         830         0.500
R17, after 9_repair       244         913         1,334       0.551
R19 (R18's), placed       161         665         984         0.531
R19, after 9_repair       303         1,090       1,481       0.585
R20, placed               150         692         1,033       0.538
R20, after 9_repair       306         1,137       1,538       0.587
========================  ==========  ==========  ==========  ======

Both global routes end with 0 overflow after 11 extra iterations at
32.6% (R17) and 32.9% (R20) of the capacity. Where R20's violations lie
was not measured, since the stopped route wrote no database; the packed
bins are the first candidate for the next placement.

7. Trial E40: padding at legalization
=====================================

E40 is R20's flow and netlist with one site of padding on each side of
every cell (``set_placement_padding -global -left 1 -right 1``) in the
placement stage's legalizations, after global placement, to spread the
rows that section 5 finds packed. It was judged at placement and not
taken into the flow:

============================  ==================  ==================
Figure (ec_full, placed)      R20                 E40
============================  ==================  ==================
WNS, TNS                      -0.213, -2.0 ns     -1.286, -52.9 ns
Bins full, at 0.85 or more    150, 692            111, 447
Largest legalization move     290.6 um            369.9 um
============================  ==================  ==================

The padding spreads the packed rows, but its legalizations move cells
further and the placed slack falls by 1.07 ns, so room for the repairs
must come from global placement rather than from legalization. The first
legalization of R20's placement already moves a cell 290.6 um.
