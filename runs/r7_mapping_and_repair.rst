======================================================
R7. Mapping without wire load, and setup repair rounds
======================================================

1. Runs
=======

Trial runs in build folders of their own, all on the full outline (ec_full)
at the slow corner with ideal clocks, slack from the flow's SDC
(constraints/flow.sdc):

* R7a: synthesis of the RTL of commit 4821106 with the new mapping script
  (flow/abc/delay.script), then placement with the committed placement
  script.
* R7b: the placed database of R7a, with the buffer chains cut and a second
  repair round without the buffering move (the procedure now in
  flow/tcl/setup.tcl, repair_setup).
* R7c: both outlines from the working tree that became the next commit, with
  the step unit's clamp split into cases and ec_frame's ready candidates kept
  as nets; placement, clock tree, and the global-route stage, which stopped.
* R7d: placement of the R7c netlist twice, with and without sg13g2_buf_1
  among the cells that repair may use.

2. Mapping
==========

The kit's Liberty names a default wire-load model ("100k"). ABC's sizing
commands in the script used before (the flow's stock area script, with -c on
stime, buffer, upsize and dnsize) read it, and its timing of the mapped
network gave 229,462 ps, over one net of high fanout. Buffering then stopped
("gain value (300) is too low") and down-sizing left every other path at the
smallest cells. The new script maps for delay against the period less 1.5 ns
(5,733 ps), and buffers and sizes with no wire-load model:

==============================  ===============  ================
Figure                          R6 (old script)  R7a (new script)
==============================  ===============  ================
ABC's delay after mapping       229,462 ps       11,385 ps
ABC's delay after sizing        n/a              4,945 ps
Logic cells                     55,440           55,440
All cells                       112,155          57,550
Area in stat, macros included   2,173,108 um2    1,509,188 um2
==============================  ===============  ================

3. Repair
=========

R7a placed at WNS -1.402 ns, TNS -3,611.7 ns. On the worst path of the step
unit, 27 single-load sg13g2_buf_1 cells named rebuffer* stood in series,
3.07 ns in all; R6 showed the same pattern. They come from repair_timing's buffering
move. Removing every rebuffer made the worst slack -2.918 ns, so most of
them help; cutting only the chain interiors (135 buffers, each a rebuffer whose
driver is a rebuffer with no other load) gave -1.015 ns before any new
repair, and a second round without buffering (unbuffer, sizeup, swap, clone)
-0.898 ns, TNS -216.6 ns. The worst paths then ran from scan_mode, whose
5.0 ns budget the flow SDC applies at the functional period, through the
reset bypass to clock-gate enables; the flow SDC now sets them false (the
reason is in the file). In func mode the two worst endpoints were the step
unit's shift (-0.802 ns) and ec_frame's ref_ready (-0.771 ns): the clamp of
the shift sum came after the leading-one search, and mapping had placed the
late ref_valid 15 gates before its register.

4. R7c, the next netlist
========================

The step unit now clamps each of the four cases of the shift sum beside the
others (proved equal to the old unit from the third cycle on by
tests/formal/ec_step_equiv.sh), and ec_frame keeps its four ready candidates
as nets. Synthesis: 56,003 logic cells, 6,510 flip-flops, 58,120 cells.

==============  ==========  ===========  ===========  ===========
Outline         Placed WNS  Placed TNS   Tree WNS     Tree TNS
==============  ==========  ===========  ===========  ===========
ec_full         -0.212 ns   -65.4 ns     -1.652 ns    -1,987.2 ns
ec_cut          -0.495 ns   -1,328.8 ns  -1.432 ns    -1,968.7 ns
==============  ==========  ===========  ===========  ===========

After the tree, the worst paths started at rst_n: with scan_mode free in the
flow, the reset bypass carries rst_n to every register under the 5.0 ns bound
of func mode. Sign-off times that path only in shift mode, at 20 ns, so the
flow SDC now sets setup from rst_n false; the same database then read
-0.796 ns. The global-route stage stopped in both outlines when buffers were
removed inside the router's incremental mode (a crash in
grt::GlobalRouter::removeNet on ec_cut, GRT-0229 on ec_full), so the chain
cut is no longer used there: that stage repairs without the buffering move.

5. R7d, the smallest buffer
===========================

Fanout repair strings sg13g2_buf_1 cells into trees at the fanout limit of 8,
about 0.35 to 0.6 ns a level. With the cell left out of repair:

========================  ==========  ==========  ==============
Placement                 WNS         TNS         Design area
========================  ==========  ==========  ==============
sg13g2_buf_1 allowed      -0.242 ns   -82.3 ns    1,730,193 um2
sg13g2_buf_1 left out     -0.183 ns   -53.4 ns    1,745,891 um2
========================  ==========  ==========  ==============

The flow now leaves it out of every repair (REPAIR_DONT_USE_CELLS).
