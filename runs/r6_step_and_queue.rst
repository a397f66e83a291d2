=============================================
R6. Step unit and lane queue, trial placement
=============================================

1. Run
======

Synthesis and placement (``make place BUILD=build/rtlfix``) of commit
4821106, in which the step unit folds its smoothing add into the square tree
and lane 0's Y queue word passes through one register before its entry. The
floorplan settings of this trial tree were those of the working tree at the
time (CHANNEL_UM 140, PIN_KEEPOUT_UM 20), not the committed ones, so the gain
is not the RTL change's alone. Functional-mode slack was read with
constraints/func.sdc, slow corner, ideal clocks.

2. Result
=========

Table 1 compares the placed databases of runs R5 and R6.

Table 1. Placement, slow corner, ideal clocks, func mode

===========================  ===========  ===========
Figure                       R5           R6
===========================  ===========  ===========
WNS                          -1.895 ns    -1.681 ns
TNS                          -1,150.0     -422.1
Logic cells                  54,458       55,440
Flip-flops after scan        6,368        6,486
===========================  ===========  ===========

The worst endpoints after the change::

    u_step.ratio[0]                -1.68 ns
    u_step.shift[*]                -1.41 ns
    u_lane1.u_cmul.sum_re[13]      -1.34 ns
    u_fft.u_cmul1.sum_re[24]       -1.29 ns
    u_frame.ref_ready              -1.28 ns

Lane 0's queue left the worst 200 endpoints.

3. Finding
==========

About 1,200 endpoints in the engine, both lanes, the frame unit and the
sequencer lie between -1.1 and -1.9 ns, so single paths are not the limit.
The synthesis log gives ABC's mapped critical delay as about 229 ns in runs
R5 and R6 ("Buffering could not be completed"), far above the period, so
its area recovery is free to slow every path. The lane multiplier
synthesized alone with the same script has a worst path of 3.7 ns. The ABC
script named by ABC_SCRIPT has no delay placeholder, so the period given to
``abc -D`` never reaches its mapping; a copy with ``map -D 4500`` gave the
same 54,458 cells, because the 229 ns path stays. That path, most likely a
net of very high fanout seen by ABC's load model, must be found and cut out
of the mapping before further RTL changes are judged.
