===============================
R3. Step unit path at placement
===============================

1. Run
======

``make place grt`` at commit 407d3a6 on the full outline (2,206.56 by
1,345.68 um), flow SDC, slow corner, ideal clocks.

2. Result
=========

Table 1 gives the figures from the placement and global-route reports.

Table 1. Figures of run R3

====================  ===========  =============
Figure                Placement    Global route
====================  ===========  =============
WNS                   -8.158 ns    -11.306 ns
TNS                   -14,894.6    -20,221.7
Overflow              n/a          2,349
Utilization (plan)    44.3%        44.3%
====================  ===========  =============

Every failing endpoint of the clock group lay in the step unit, on one path
from the lanes' request flip-flop through the spectrum select into the
squarer::

    Startpoint: u_lane1.step_request$_DFF_PN0_
    Endpoint: u_step.unit_x[15]$_SDFF_PP1_
         3    0.085    1.295    1.168    5.245 ^ _135332_/Y (sg13g2_o21ai_1)
         8    0.151    1.996    2.124    7.397 ^ _141945_/Y (sg13g2_xnor2_1)
    -8.158   slack (VIOLATED)

Lane 0 sits at the south edge, lane 1 below the cut line at the north, and
the step unit between them, so the select and the spectrum cross about 400 um
before a 16-by-16 square tree and its 32-bit carry-propagate adder. The rest
of the worst paths came from rst_n into the sequencer (-2.3 ns), where the
flow SDC leaves scan_mode free, so the synchronizer bypass is timed.

The overflow is on Metal4 (1,519) and Metal2 (708), at the pin rows of
u_err and u_state between x = 50 and 1,260 um and y = 810 to 880 um.

3. Fix
======

The step unit now registers the carry-save pair of each square after the tree
and adds it in its second stage, with the same two-cycle latency (commit
a236fd5). All twelve testbench runs pass on the change. Run R4 repeats the
flow on it (runs/r4_fanout_chains.rst). The macro
pin rows of u_err and u_state need wider channels or fewer pins per row, which
is the next floorplan change.

4. Not run
==========

No clock tree, timing repair, hold analysis or detailed routing was run on
this netlist.
