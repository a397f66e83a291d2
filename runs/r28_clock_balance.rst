=====================================================================
R28 and R29. Routed repair in two rounds with a clock balance, ec_cut
=====================================================================

Run R28 takes ec_full of run R26 (RTL of commit e51013d, flow of commit
0d196ce) from its detailed route through the routed repair of commit
c0c6026: two rounds, each on a new extraction of the layout before it,
and each drawing the registers' clock arrivals towards their mean before
its other repairs. Run R29 takes ec_cut of run R27 from its clock tree
through the route stage of commit 5e06d00, which routes ec_cut afresh
after each repair on global routes. Both ran in copies of the tree whose
flow/tcl/outline.tcl differed from the commit in one comment, as R26 and
R27 did, so that the stages before them kept their content keys; the
databases of the earlier stages are R26's and R27's, which a floorplan
run again in R29's copy reproduced bit for bit. Threads: 4, and 7 for the
detailed route.

1. Cause
========

R26's sign-off run (runs/r26_signoff_ec_full.txt) failed two checks. The
port register skew of shift mode was 0.788 ns at the slow corner against
0.6. scan_en reaches every scan flip-flop, so all 8,951 registers count,
and the builder's tree spread them from -0.745 to +0.788 ns about their
mean. The late end was lane 0's 32 state_upper_held registers, behind
u_gate_state_held, an sg13g2_slgcp_1 driving 91 fF of wire to its tree
(0.663 ns at 0.578 ns of slew, from a leaf buffer at 0.276 ns of slew).
The early end was the 550 registers behind u_gate_step, u_step's own
tree, whose bottom lay 0.6 to 0.75 ns before the mean.

Setup missed by 0.090 ns on one endpoint, u_frame.error_return[1] to
u_fft.input_re[4], through an sg13g2_nand3_1 and an sg13g2_o21ai_1 each
driving over 100 fF (slews 1.41 and 1.65 ns). The one-round repair had
met it by its own estimate, because it times the nets that it changes
without their new wires.

2. Fix
======

Each round of the routed repair now begins with a clock balance
(flow/tcl/clock_balance.tcl) on the slow corner's arrivals, which carry
the 5% late derate. A stage of a late register's path with an output slew
over 0.25 ns gets a stronger buffer, or a buffer at its output where the
driver is a gate. The highest subtree above early registers in which no
register comes later than the mean, and no macro is clocked, gets a
chain of sg13g2_buf_8 cells. The second round (12_eco) repeats the whole
repair on the extraction of the first (11_eco), so that what the first
changed is timed as routed. The balance report of R28:

::

    11_eco: before registers 8951, mean 4.340 ns, from mean -0.782 to +0.828 ns, 34 late and 272 early beyond 0.500 ns
    11_eco: eco_clock_drive20467 (sg13g2_buf_8) drives the u_lane0.state_held_clock of u_lane0.u_gate_state_held.u_cell (sg13g2_slgcp_1)
    11_eco: clkbuf_leaf_20_clk sg13g2_buf_4 -> sg13g2_buf_8
    11_eco: 4 x sg13g2_buf_8 below step_clock (550 registers, 3.558 to 4.129 ns, 0.382 ns short)
    12_eco: before registers 8951, mean 4.352 ns, from mean -0.558 to +0.519 ns, 2 late and 5 early beyond 0.500 ns
    12_eco: 2 x sg13g2_buf_8 below delaynet_12_clk (5 registers, 3.794 to 3.801 ns, 0.158 ns short)

3. ec_full, run R28
===================

Table 1 gives the two rounds. Each line before a round is on the
extraction of the stage before it, scaled by 1.12 and 0.88 for the
corners.

Table 1. Routed repair of R28

===============================  ====================  ====================
Figure                           11_eco (on 10_drt)    12_eco (on 11_eco)
===============================  ====================  ====================
setup, slow, before (ns)         -0.505 on 8,          -0.112 on 1
                                 TNS -2.020            (u_fft.input_re[4])
hold, slow, before (ns)          -0.037 on 1           0.000
slew / capacitance / fanout      6 / 5 / 1             0 / 0 / 0
over, slow, before
cells changed: clock, electrical 6, 15, 13, 1          2, 0, 5, 0
setup, hold delay cells
nets routed again                82                    10
detailed route                   0 violations, 0       0 violations, 0
                                 antenna nets, 2       antenna nets, 1
                                 rounds                round
minutes                          43                    21
===============================  ====================  ====================

The routed wire is 4.947 m with 557,908 vias, against 4.945 m and 557,595
after the detailed route. The routed picture is
doc/images/ec_full_r28_routed.png. make handoff-clocks on R28's views
gives the register tree's spread at the slow corner as 0.866 ns (3.176 to
4.042 ns), where R26's was 1.533 ns, and the macros' advance over the
median register as 0.835 to 1.013 ns (R26: 0.833 to 1.010 ns).

The sign-off command's full run on R28 ran after make handoff-ec_full had
built the hand-off views and they had been placed in handoff/ec_full, with
--record, in the copy of the tree, with signoff/pending holding ec_cut's
rows and the utilization row only. It ends in SIGNOFF PASS with 29 groups
passed (runs/r28_signoff_ec_full.txt), and its figures are recorded in
runs/signoff.csv. A first run, with R26's two ec_full rows still in
signoff/pending, had passed every group but the pending checks of slack
and clocks, which failed because nothing failed under those rows; it was
stopped in its DRC group and run again without them. Table 2 gives the
groups of the second run.

Table 2. Sign-off of R28's ec_full

=================================  ==============================================
Group                              Result
=================================  ==============================================
rebuilt, design, size, bench,      pass (the bench 15 of 15 items)
placement, structure
antenna, grid, parasitics,         pass; IR drop VDD 0.153% (1.84 mV), VSS 0.145%
corners, macros, routing, ir,      (1.74 mV); power 125.4 mW (typical corner,
power                              workload run)
electrical                         pass, 19 of 19 items (worst slew
                                   u_err.u_macro A_DIN[11] 0.554 ns against
                                   0.595, capacitance 282 fF against 300)
slack                              pass, 39 of 39 items: setup func slow
                                   +0.060 ns (u_frame.error_return[1] to
                                   u_fft.input_re[4]), typical +0.801 ns, fast
                                   +1.200 ns; shift slow +7.050 ns; hold
                                   +0.013 ns slow, +0.042 ns typical, +0.014 ns
                                   fast
clocks                             pass, 10 of 10 items: port register skew in
                                   shift mode 0.494 ns at the slow corner
                                   against 0.6 (u_state.rd_data[16] at 4.639 ns,
                                   mean 4.145), 0.303 typical, 0.226 fast; func
                                   mode 0.379 ns slow against 0.5 on 240;
                                   register spread 0.901 ns slow; typical
                                   clock-pin slew 94.7 ps
coverage, mutants                  pass (29 of 30 and 19 of 20 caught)
crossings, equiv, rtl, gatesim     pass (equiv 6 of 6, gate simulation 24 of 24)
exceptions, constrained, sdc       pass
lvs                                pass, 12 of 12, the memories as the kit's
                                   black boxes
drc                                pass, 3 of 3, in 68 minutes
=================================  ==============================================

The project's own checks on R28's final database: the scan shift
simulation passes on its netlist (8 chains of 1,118 and 1,119, all
exact), the clock report passes, the targets check passes with R27's
ec_cut after the clock tree, and utilization fails at 53.2% against 45%
within 5 points (1.3021 mm2 of standard cells).

4. ec_cut, run R29
==================

R27's route stage had stopped in the incremental global route after its
timing repair, whose legalization moved cells by up to 196 um. R29 runs
the same stage with commit 5e06d00 on R27's clock-tree database
(placed -0.149 ns, -1.357 ns after the tree). The first global route
takes 2 minutes 33 seconds with 0 overflows after 13 extra iterations,
and the electrical repair and its route again leave 0 overflows (4
minutes 24 seconds). The timing repair then starts from -3.146 ns on
333 endpoints and ends at -1.095 ns on 53 (254 cells sized up), where
R27's incremental run had reached -0.399 ns, and hold repair puts 38
buffers on 273 endpoints (-0.709 ns before). Its legalization moves
cells by up to 196.2 um, and the whole route after it ends with 220
overflows of at most 6 tracks after 50 extra iterations (14 to 16
minutes), the wire 7% longer (5.76 to 6.19 m):

::

    Metal2          265290        135410           51.04%             0 /  1 / 30
    Metal3          446887        259971           58.17%             2 /  1 / 46
    Metal4          532840         89425           16.78%             1 /  1 / 84
    Metal5          642612        162157           25.23%             3 /  1 / 60
    Total          1887629        646963           34.27%             6 /  4 / 220

Three attempts of the stage stopped. The first repaired outside the
incremental mode altogether, with the resizer warning of missing routes
on every net it changed (EST-0026), and stopped when its route after the
first repair printed no congestion table to read (the route now runs
with -verbose). The second stopped at the 220 overflows above on the
flow's limit of 20. With GRT_FRESH_OVERFLOW_LIMIT at 400 the third went
on to the electrical repair after that route, which had not finished
its first pass after 24 minutes inside the incremental mode on the
congested route, and was stopped. A repair on routes that hold overflow
now runs outside the incremental mode (commit of this record).

The fourth attempt, with that change, repaired the electrical limits
outside the incremental mode in a few minutes (128 buffers on 110 nets,
53 cells sized, on 91 slew and 50 capacitance violations), but its
legalization moved cells by up to 204.1 um again (0.7 um on average), and
the whole route after it ended with 576 overflows, over the limit of 400:

::

    Metal2          265290        136939           51.62%             0 /  2 / 98
    Metal3          446887        264463           59.18%             3 /  0 / 97
    Metal4          532840         94431           17.72%             1 /  2 / 241
    Metal5          642612        170173           26.48%             4 /  0 / 140
    Total          1887629        666006           35.28%             8 /  4 / 576

Each repair on ec_cut's global routes thus adds cells where its placement
has no room, the legalization puts a few of them up to 200 um away, and
the routes detour around the spots they leave: the wire grew from 5.76 m
to 6.19 and 6.36 m while the layers stay at 35% of their tracks. The
route stage does not converge on ec_cut at 61.7% utilization after the
clock tree (55% is the target), and no rule of the route stage will
change that. On R27's clock-tree database, 341 of the 4,674
bins of 20 um are filled to 0.95 of their free area, 1,370 to 0.85 and
1,988 to 0.75, at a mean of 0.683 (make tcl SCRIPT=tools/cell_density.tcl
and tools/density_bins.py). A count of cell centres puts the full bins in
all three bands, most between x = 800 and 1,200 um, so the repairs find
no free sites near their paths anywhere. Its placement needs room for the
repairs where they act,
which means re-placing ec_cut with a lower density in its crowded bands
or fewer cells; neither was run. ec_cut has no routed layout of the
current RTL, and its views, pending rows and Table 9 rows in the
integration notes remain R24's. Table 3 sets R29's route stage beside
R27's.

Table 3. ec_cut's route stage, R27 and R29

==================================  ==============  ==============
Figure                              R27             R29
==================================  ==============  ==============
first global route, overflow        0 (2:48)        0 (2:33)
after the electrical repair         incremental,    0 (4:24)
                                    ended
timing repair, WNS after (ns)       -0.399          -1.095
legalization, largest move (um)     196.2           196.2
route after it                      no end in 105   220 overflows
                                    minutes         (16 minutes)
electrical repair, legalization     not reached     204.1 um
route after it                      not reached     576 overflows
==================================  ==============  ==============
