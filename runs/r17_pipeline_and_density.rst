=======================================================================
R17. Register stages of section 11.1, placement density and lane height
=======================================================================

1. Change
=========

Run R16's detailed route of ec_full left 24,654 violations after seven
iterations, nearly all of them in the lane bands in front of the weight
memories. Binned by 20 um, the violations follow the routed cell density
of the bin (R16's routed layout, 15,518 violations of its last report):

=========================  ======  ==========  ===============
Routed density of the bin  Bins    Violations  Violations/bin
=========================  ======  ==========  ===============
0.5 to 0.6                 621     150         0.2
0.6 to 0.7                 570     290         0.5
0.7 to 0.8                 501     808         1.6
0.8 to 0.9                 572     3,983       7.0
0.9 to 1.0                 480     7,559       15.7
=========================  ======  ==========  ===============

Below 0.5 there are 4 violations in 1,332 bins. The densest spot, x 300 to
500 um and y 200 to 260 um in front of u_lane0.u_wgt_i, routed at 0.87 and
held the small gates of lane 0's product (the final add into u_cmul.p_re,
sum_re, scaled_re, low_re). The placer's target of 0.886, set by ec_cut's
centre band, packed every unit of ec_full at that density although its
bands average 0.55 to 0.58.

The trials of section 2 start from R16's netlist (commit 0851293) and
flow (commit b587d47), and judge each change by the route stage's global
route and, where it passed, by the violations after the detailed route's
first iteration (iteration 0, 10 threads, no further iteration). The flow
of commit 4a45a44 takes the result: a target density of 0.75, raised to an
outline's densest band plus 0.05 where that is higher, and lane bands of
120 um in ec_full and 90 um in ec_cut.

Run R17 is that flow on the netlist of commit 1d11926, which holds the
register stages of plan sections 11.2 and 11.3 (57,276 logic cells, 8,756
flip-flops, 1,614,411 um2 after synthesis), at 4 threads to the route
stage.

2. Trials on R16's netlist
==========================

Slack is the flow SDC's WNS and TNS in ns at the slow corner from each
stage's report, on calibrated wires (placement, clock tree) and calibrated
global routes (after 9_repair). Iteration 0 is the detailed route's count
after its first iteration. E27 is R16's ec_full.

=====  =======  ==============================  ================  ================  =====================  ================  ===========
Trial  Outline  Change against E27              Placed            Clock tree        Route stage global     After 9_repair    Iteration 0
                                                                                    route
=====  =======  ==============================  ================  ================  =====================  ================  ===========
E27    ec_full  none (0.886, lane bands 90 um)  -0.526, -13.1     -0.842, -25.3     0 overflow after 14    -1.147, -66.1     60,620
                                                                                    extra iterations
E33    ec_full  weight memories side by side    stopped at        not run           not run                not run           not run
                under their history, pins in    placement
                a 260 um gap
E34    ec_full  target 0.631 (own budget)       -0.943, -20.8     -1.347, -76.4     overflow after 30      not run           not run
                                                                                    extra, stopped
E35    ec_full  target 0.75                     -0.888, -10.2     -1.043, -15.5     0 overflow after 13    -1.674, -88.1     51,005
E36    ec_cut   lane bands 72 um, target 0.817  -1.407, -55.9     -1.522, -107.5    overflow after 72      not run           not run
                                                                                    extra, stopped
E37    ec_full  target 0.75, lane bands         -0.984, -14.0     -1.687, -28.9     0 overflow after 7     -6.029, -80.5     42,938
                120 um
E38    ec_full  E33 and E37                     -3.093, -219.4    not run           not run                not run           not run
=====  =======  ==============================  ================  ================  =====================  ================  ===========

E33 put each lane's two weight memories side by side in its edge row,
centred under its history memory, with the south or north pins in a
260 um gap between them, so that the lane's product reads its three
memories within 1.4 mm instead of across the die. The placer saw more
congestion (1.329 against 1.258), and legalization lengthened the wires by
37% (3.36 to 4.60 m, R16: 16%). Repair started from -9.576 ns against
-6.058 ns, and the run was stopped. With the taller lane bands of E37
(trial E38) the placement read -3.093 ns with 4.31 m of wire. The lanes
keep their weight memories at the row ends.

E34 placed ec_full at its own densest band plus 0.05. Its units spread,
and the route stage's global route still overflowed after 30 extra
iterations. E35 and E37 placed at 0.75. The global route passed in both,
in 7 extra iterations with 120 um lane bands, and the first detailed
iteration fell from 60,620 to 51,005 and 42,938 violations. E37's
violations still gather in front of the weight memories' centres, fewer
than in E27, and in the channel between u_ring and u_lane0.u_hist. E37's
-6.029 ns after 9_repair is one path from the clearing count to u_ring's
B_DIN[9], through a buffer that drove 0.498 pF; the clearing inputs of
u_ring, u_err and u_state take counters of their own in the netlist of
commit a2cae19 (plan section 11.3).

E36 tried to give ec_cut's centre band room from its lanes: 72 um lanes
take its centre band from 0.839 to 0.767 with the allowance, but the
placement read -1.407 ns and the global route overflowed after 50 extra
iterations and 22 more of a second round.

3. Run R17
==========

R17 placed and routed ec_full with the committed settings, the detailed
route at 10 threads instead of 7 (the router gives the same result at any
thread count).

==========================  ==================  ==================
Figure                      R16 (E27)           R17
==========================  ==================  ==================
Netlist (commit)            0851293             1d11926
Logic cells, flip-flops     57,781, 8,053       57,276, 8,756
Target density, lane bands  0.886, 90 um        0.75, 120 um
Bands with 25% allowance    0.572, 0.581,       0.518, 0.656,
(south, centre, north)      0.552               0.522
Placed WNS, TNS             -0.526, -13.1 ns    -0.701, -6.8 ns
Endpoints above 90%         801, worst -0.737   578, worst -0.719
Clock tree WNS, TNS, hold   -0.842, -25.3,      -0.746, -24.3,
                            +0.030 ns           +0.021 ns
Global route                0 overflow after    0 overflow after
                            14 extra, 29.9%     11 extra, 32.6%
After 9_repair, hold        -1.147, -66.1,      -1.230, -51.1,
                            -0.027 ns           -0.061 ns
Detailed route iteration 0  60,620              33,372
Iterations 1 and 2          47,179, 43,722      13,129, 13,065
Detailed route end          24,654 after 7      0 after 28, then 0
                            (capped)            antenna nets after
                                                two antenna rounds
Detailed route time         4 h 20 min, 10      95 min, 10 threads
                            threads
==========================  ==================  ==================

The census is tools/path_census.tcl with the macro clock advance. The
detailed route's counts after its 28 iterations were 33,372, 13,129,
13,065, 2,010, 1,055, 590, 403, 298, 168, 145, 80, 36, 36, 12, 11, 11, then
4 and 3 for ten iterations and 0 after the last. The first antenna round
found 34 nets and the second 3; each added diodes and routed again to 0
violations. R17's
worst path after 9_repair (-1.230 ns) runs from u_lane1.u_cmul.p_im[2]
to u_lane1.low_im[6] through an xnor2_1 that drives 0.282 pF with a slew
of 3.6 ns, one of the two slew misses that the route stage's repair left.

ec_cut of R17 placed at its own budget (0.889) read -1.503 ns (TNS
-29.7 ns) and -4.177 ns (TNS -267.8 ns, hold -0.086 ns) after the clock
tree, where the worst path runs 28 cells from u_seq.period_count to
u_seq.loop_cycles. Its route stage's global route still overflowed after
50 extra iterations and 50 more of a second round, and was stopped.

4. Census of the merged RTL and a synthesis trial
=================================================

The netlist of commit a2cae19 adds the last registered controls of plan
section 11.3 (engine input select, first-word flag, row 4's copies).
Placed with R17's flow (ec_full, 2 threads), its census counts 486
endpoints above 90% of the period, worst -0.627 ns, on the step
control's pair register to its shift (5 endpoints, 29 cells).

ABC maps the block against one required time, and when it cannot meet
that target its area recovery rebuilds the prefix adders that yosys gives
it as ripple chains: a 14-bit add of the lane was 17 cells deep. Trial E39
(branch synth, not merged) maps the carry networks of the adds in
ec_lane.sv, ec_cmul.sv and ec_fft.sv in an ABC pass of their own against
0.5 ns, before the rest of the block:

==========================  ==================  ==================
Figure (ec_full, placed)    a2cae19             a2cae19 with E39
==========================  ==================  ==================
Logic cells                 57,295              60,332
Endpoints above 90%         486                 395
Worst slack                 -0.627 ns           -0.798 ns
Worst family                u_step.pair_x_1     u_lane?.u_cmul.p_*
                            to shift            to high_* (1 end)
==========================  ==================  ==================

The adds leave the census, but the rest of the block is mapped
differently, and paths that are not adds moved by up to 0.3 ns either
way. The trial selects the adds by file and leaves comparisons out by a
name that yosys gives their unused difference. It is not in the flow.

Run R18 placed the netlist of commit d30dc68 (a2cae19 with the LOOP_CYCLES
fix of plan section 11.4; 57,463 logic cells, 8,780 flip-flops) with R17's
flow: -1.292 ns (TNS -11.8 ns) placed, -1.124 ns (TNS -22.1 ns, hold
+0.017 ns) after the clock tree, and 0 overflow after 15 extra iterations
at the route stage, but -5.653 ns (TNS -223.7 ns, hold -0.236 ns) after
9_repair. Its repair stopped at -1.175 ns, legalization moved cells up to
131 um, and the incremental global route left slews of up to 4.6 ns on the
clearing count's nets into u_ring (A_MEN, B_DIN, and the clearing flag's
own input at -5.653 ns), which the route stage's repair_design had not
caught. Its detailed route was not run.

5. Sign-off of R17's ec_full
============================

The sign-off command read R17's ec_full as routed, with the repair on the
routed layout off (``ECO_REPAIR = 0``), in two runs with --only: the
timing, electrical, clock, routing, antenna, power and IR groups, and the
equivalence, gate simulation, DRC and LVS groups (excerpt in
runs/r17_signoff_ec_full.txt).

==============================  ==========================  ==========================
Figure                          R16 (capped route)          R17
==============================  ==========================  ==========================
Setup, func slow                -2.050 ns, 187 endpoints,   -0.661 ns, 49 of 18,323,
                                TNS -52.8 ns                TNS -6.3 ns
Hold, fast                      -0.033 ns on 12             -0.022 ns on 2
Recovery, func slow             pass                        -0.544 ns on 2
Slew over, slow                 16 pins                     8 pins (clock-gate
                                                            enables, up to 0.052 ns)
Capacitance over                3 (u_echo A_DOUT)           2 (the lanes'
                                                            stage_b_valid, 403 fF)
Clock-pin slew, typical         187.3 ps on 7               186.0 ps on 12
Router check                    21,990 violations           pass
Antenna                         not run                     pass
LVS                             not run                     pass
DRC                             not run                     pass
Equivalence, gate simulation    6 of 6, 24 of 24            6 of 6, 24 of 24
Power, IR                       117.4 mW, 0.247%            128.6 mW, 0.158%
Utilization (make utilization)  44.6% placed                51.9% routed
==============================  ==========================  ==========================

The worst setup path runs from u_lane0.weight_high_im[0] to
u_lane0.weight_new_im[3], the high half of the weight add that row 6
moved into the saturation stage. The recovery misses are rst_n into the
reset synchronizer. Its input budget is taken against the clock of
u_lane0.rounded_re[16], whose leaf hangs behind a macro's clock delay
chain (4.59 ns of insertion against a mean of about 4.4 ns), so the clock
tree sets that figure. The fanout of 16 at u_frame's ring clock root and
the clock-pin slew are also the clock tree's.

The project's own utilization check reads 51.9% on R17's routed ec_full,
outside 45% within 5 points: 1.2701 mm2 of standard cells, 73,992 cells
without fill, over 2.4482 mm2 of core less macros. The cells take
0.883 mm2 after synthesis and 1.147 mm2 placed.

The repair on the routed layout (``ECO_REPAIR = 1``) was started on a copy
of R17's routed ec_full. It resized 20 cells for setup (61 endpoints
failing on its own extraction, 25 repaired) and routed 81 nets again. The
incremental detailed route went from 4,338 violations after its first
iteration to 0 after the seventeenth (4,338, 1,287, 1,129, 669, 431, 139,
73, 70, 70, 20, 19, 19, 8, 8, 6, 6, 0), and its first antenna round found
4 nets. That round was still running at the end of this record, so the
repaired layout has neither a stage report nor a sign-off run.
