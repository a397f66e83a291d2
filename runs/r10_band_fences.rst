==============================================================
R10. Band fences, outline resized, repair on the routed layout
==============================================================

1. Cause
========

Run R8 missed setup by about 4 ns on the routed layout while placement met
its target. Its placed layout shows why. The netlist is flat, and the placer
spread every unit over all three bands: flip-flops of ec_fft stood in both
lane bands, ec_step in lane 1's band, and ec_seq's queue in the strip above
lane 1's weight memories. Their nets then crossed one or two macro rows, and
the routes went round the memories. Two of R8's worst nets, with the distance
from driver to load against the routed capacitance:

==========================  ==============  ===========
Net (driver)                Pin distance    Routed load
==========================  ==============  ===========
_048382_ (sg13g2_nor4_2)    161 um          248 fF
u_seq.frame_word[25]        282 to 304 um   247 fF
==========================  ==============  ===========

A further cause was cells in the edge rows behind the weight memories,
between a memory and the core's edge, wired to cells on the memory's other
side. R8's clock-pin slew miss had the same origin: the tree node
clkbuf_4_1_0_clk_regs, in the center band, drove u_seq.reset_pending in lane
1's band, 490 um away across u_err.

2. Changes
==========

* Fences (flow/tcl/fences.tcl). Each cell joins a band: lane 0's to the
  south, lane 1's to the north, the rest to the center. Registers and macros
  carry their unit in their names. A gate whose logic reads the registers of
  one band only joins that band; any other gate joins the band of the
  nearest register or macro input that it feeds. Each band is an exclusive
  region during global placement only, since repair and tree buffers join
  no group.
* Hard blockages on the edge rows behind the four weight memories, set after
  global placement, because gpl counts every blockage as a fixed instance of
  every region. Made before it, they filled the center region to 100.9%
  (GPL-0301).
* The tie cells of the macros' constant pins stand in front of their pins,
  held through global placement. Inside their unit's fence they were drawn
  away from the pins.
* u_ring stands level with u_echo (flow/tcl/outline.tcl). Level with the
  top of its row, it left lane 0's band 90 um tall under it, and that part of
  the band overflowed at global route (trial E6).
* The outline is sized from 1.10 mm2 of cells in place of 0.98 mm2, a
  little below R8's routed 1.151 mm2, on the expectation of fewer repair
  buffers once the detours are gone. The die of ec_full grows from
  1,277.64 to 1,391.04 um in height.
* A repair stage on the routed layout (flow/tcl/extract.tcl, eco.tcl): the
  layout is extracted in a session of its own, then repaired for slew,
  capacitance, setup and hold on those parasitics, and only the nets whose
  pins changed are routed again, with up to two rounds of antenna diodes.

3. Trials
=========

The trials ran from synthesis to global route on the netlist of R8 and R9.
Their global-route slack is taken before the clock tree and before any
repair at global route, so it reads worse than R8's route-stage figures.

======  =============================================  =========  ====================  =================  ========
Run     Change                                         Outline    Placed WNS, TNS (ns)  Global route (ns)  Overflow
======  =============================================  =========  ====================  =================  ========
E1      fences, outline 1.10 mm2, density 0.70         ec_full    -1.291, -272.0        -10.350, -1,167.0  6,427
E2      no cells behind the weight memories            ec_full    -0.571, -496.6        -6.272, -1,153.0   2,150
E2                                                     ec_cut     -1.819, -535.1        not run
E3      timing-driven placement                        both       DPL-0036              not run
E4      lane fence 300 um beyond the gap               ec_full    -1.478, -210.1        -8.673, -2,165.4   12,234
E4                                                     ec_cut     -1.211, -348.1        not read           11,850
E5      ties at the macro pins, E4's lane fence        ec_full    -1.146, -109.3        stopped
E5      ties at the macro pins, whole band             ec_full    -1.451, -332.1        stopped
E6      labels by the bands a gate reads, E4's fence   ec_full    -1.426, -64.2         not read           11,511
E6                                                     ec_cut     -1.126, -63.0         -7.963, -677.3     11,031
E7      u_ring level with u_echo, E4's lane fence      ec_full    -0.546, -127.1        stopped
E7                                                     ec_cut     -0.715, -421.2        -1.572, -579.5     0
E7      u_ring level with u_echo, whole band           ec_full    -1.251, -166.7        -3.862, -337.8     0
E7                                                     ec_cut     -1.003, -93.9         -1.764, -246.8     0
======  =============================================  =========  ====================  =================  ========

In E1 the overflow lay over u_lane0.u_wgt_i and u_lane0.u_wgt_q: cells in the
edge rows under them (_058543_ at y = 15 um) drove cells above them. In E2 to
E6 it lay only between u_lane0.u_wgt_i and u_ring, x = 0 to 800 um, y = 0 to
400 um, vertical and horizontal alike. The memories do not block Metal4
whole: their LEF obstructs it in stripes about 3.9 um wide at a pitch of
about 8.8 um, so the global router also crosses them upright through the
gaps, and the congestion report counts those crossings. Narrowing the lane
fences (E4) shortened the lanes' datapath paths but crowded that part of the
band further. E3 stopped because the buffers that timing-driven placement
adds join no region and were left where the legalizer could not place them.

The run took E7's whole-band fences, which had the lower total negative
slack on ec_cut and no overflow on either outline.

4. Repair stage on R9's routed layout
=====================================

The repair stage of this commit ran once on the routed ec_full of run R9
(flow of 674f619), as a test of the stage: on the extracted parasitics,
setup -3.165 ns and hold -0.159 ns before it; repair_design added 65 buffers;
setup repair resized 810 cells and reached -3.122 ns, since its buffering
move failed on every net (RSZ-0075, makeBufferedNet failed); hold repair
added 231 buffers and reached +0.050 ns on the nominal extraction. 1,664
nets were routed again, and three rounds left 0 violations and 0 antenna
nets. Sign-off was not run on that layout.

5. Run R10
==========

Both outlines from a clean build folder with the flow of commit bf7f2e9
(``make -j2 final``, four threads a stage). The placement of each outline
equalled E7's whole-band trial exactly. The layout picture of the placed
ec_full is doc/images/ec_full_placed.png (``make image``).

Slack from the flow's SDC, slow corner; placement with ideal clocks, the
clock tree stage after its repair.

==========================  ==================  ==================
Figure                      ec_full             ec_cut
==========================  ==================  ==================
Die                         2,326.56 x          2,326.56 x
                            1,391.04 um         1,224.72 um
Placement WNS, TNS          -1.251, -166.7 ns   -1.003, -93.9 ns
Clock tree WNS, TNS         -1.379, -1,011.3    -2.370, -890.5
Clock tree hold             +0.004 ns           -0.032 ns
Macro clock advance, slow   0.679 to 1.037 ns,  0.777 to 1.133 ns,
                            mean 0.806          mean 0.901
Standard cells at the tree  1.147 mm2, 46.8%    1.151 mm2, 55.7%
==========================  ==================  ==================

Utilization is by the definition of the plan (``make utilization`` on the
clock tree databases), against 45% and 55% with a tolerance of 5 points; it
passes on both outlines at that stage, before the route stage's diodes and
hold buffers.

The run stopped in the route stage. Global routing after the clock tree,
with the 1,109 diodes at the macros, did not converge: on ec_cut it ran three
rounds of up to 50 extra iterations, dropping the clock nets' non-default
rule between them (GRT-0273), and was stopped after about 35 minutes, with
ec_full in its second round. The same routing on E7's placement before the
tree had no overflow. Three short runs of the stage's first global route on
ec_cut's clock tree database, three extra iterations each, show where and
how much. They used a copy of flow/tcl/route_repair.tcl that stops after
that route with ``-congestion_iterations 3``, which is not committed; the
first row ran before the run was stopped, the other two after.

=====================================  ========
Setting                                Overflow
=====================================  ========
Metal2 and Metal3 adjustment 0.5       6,798
Adjustment 0.3                         3,591
Adjustment 0.3, no diodes              2,817
=====================================  ========

With 0.3 the overflow lies in lane 1's band east of u_lane1.u_hist, above
u_state and over u_lane1.u_wgt_q (x = 1,400 to 2,300 um, y = 800 to
1,200 um), with a smaller share between u_err and u_lane1.u_wgt_i. The
committed flow takes 0.3, which halves the overflow but does not remove it.
No layout of this run was routed in detail, so it has no sign-off run; the
sign-off figures of record stay those of run R8. Excerpts of the stage
reports are in runs/r10_reports.txt.

6. Next steps
=============

The overflow sits in lane 1's band above u_state, about 143 um tall less
the keep-out under u_lane1.u_wgt_q, while the band above u_err, of the same
height, carries much less. Which nets crowd the east part, and why the clock
tree and the diodes tip it over where the placement routed clean, was not
traced.

One trial after R10 (E8) made both lane bands 130 um tall in place of
90 um (``LANE_BAND_UM``), on ec_cut with the committed flow otherwise:
placed -0.794 ns, TNS -133.1 ns; after the clock tree -2.706 ns, TNS
-1,640.3 ns; the route stage's first global route, three iterations at 0.3,
left 7,552 overflows, now in the west half of the center band, which lost
80 um of height, and beside u_err. A taller lane band alone is therefore not
the fix. The next trials are a band of lane 1 shaped as lane 0's now is, and
the diodes at the macros placed after the route stage's first global route
rather than before it, each judged at that route as above. The repair
stage on the routed layout has run only on R9's layout.
