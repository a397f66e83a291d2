====================================
R5. Setup repair after legalization
====================================

1. Run
======

``make place`` with setup repair added to flow/tcl/place.tcl after the fanout
repair and legalization (``repair_timing -setup``, then detailed placement),
at commit 31d474b (RTL of a236fd5), same outline and settings as run R4.
Functional-mode slack was read with constraints/func.sdc as in run R4.

2. Result
=========

The repair resized 739 cells, inserted 321 buffers and removed 58, and ended
with::

    [WARNING RSZ-0062] Unable to repair all setup violations.

Table 1 compares the placed databases of runs R4 and R5.

Table 1. Placement, slow corner, ideal clocks

=======================  ===========  ===========
Figure                   R4           R5
=======================  ===========  ===========
WNS, func                -5.121 ns    -1.895 ns
TNS, func                -2,453.2     -1,150.0
WNS, flow SDC            -6.049 ns    -1.895 ns
Utilization (plan)       43.9%        44.1%
=======================  ===========  ===========

The worst functional endpoints are now the step unit's shift output
(-1.89 ns) and the words of lane 0's Y queue (-1.78 ns)::

    u_step.shift[1]$_DFF_P_/D                    6.68    8.57   -1.89 (VIOLATED)
    u_lane0.g_queue[5].entry_word[26]$_DFF_P_/D  6.54    8.32   -1.78 (VIOLATED)

The step unit's second stage now holds the 32-bit add of the squares (run R3's
fix) ahead of the smoothing, leading-one and clamp logic, which is too long.

Global route of the same database (``make grt``) gave 3,005 overflows, 2,027
of them on Metal4 at the pin rows of u_err and u_state as in run R4, and a
flow-SDC slack of -13.585 ns on lane 0's multiplier, from
u_lane0.operand_b_re[13] to u_lane0.u_cmul.sum_im[34]. That path met timing
with placement parasitics, so the global routes detour around the congested
rows. The route is not usable until the overflow is gone.

3. Next fix
===========

The step unit needs its three parts in three stages, which moves its result
one cycle later in the lanes' update slot, or the add must be split across
the two stages. The lane's Y queue path is the next to read, and the channels at the pin rows
of the 64x64 memories must be widened before global route is judged again. Hold, the clock
tree and routing were not run on this database.
