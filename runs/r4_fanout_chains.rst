===============================================
R4. Functional timing after the step unit fix
===============================================

1. Run
======

``make place grt image`` at commit 65aa56f (RTL of a236fd5) on the full
outline. Synthesis gave 54,458 logic cells, 6,368 flip-flops after scan and
110,133 cells in all. The placement and plan checks passed (utilization 43.9%
by the plan's definition, 8 chains, every macro facing its logic).

The flow's reports use constraints/flow.sdc, which leaves scan_en and
scan_mode free. Functional-mode slack was read separately with
constraints/func.sdc on the same databases, in an OpenSTA session with the
slow corner and the platform's wire RC (script kept in the build folder, not
in the flow).

2. Result
=========

Table 1 gives both views.

Table 1. Slack of run R4, slow corner, ideal clocks

===========================  ==========  ==========  ============  ============
Stage                        WNS, flow   TNS, flow   WNS, func     TNS, func
===========================  ==========  ==========  ============  ============
Placement                    -6.049 ns   -13,222.6   -5.121 ns     -2,453.2
Global route                 -16.656 ns  -19,194.0   -4.942 ns     -1,763.4
===========================  ==========  ==========  ============  ============

The step unit's path of run R3 is gone. With the flow SDC the worst paths at
placement start at scan_mode, whose 5.0 ns input budget applies at the
functional period there, and run through the reset bypass to the clock gate
enables. In func mode scan_mode is held at 0 and those paths do not exist.

The functional misses are spread over the engine's output register, the step
unit's shift, the lanes' multipliers and the framing unit, all near -5 ns. The
paths share one pattern: a high-fanout net buffered as a series chain of
sg13g2_buf_1 cells, each stage about 0.65 ns::

    Startpoint: u_fft.push_count[0]$_DFF_PN0_
         4    0.101    0.641    0.557    0.862 ^ fanout11530/X (sg13g2_buf_1)
         8    0.095    0.604    0.719    1.581 ^ fanout11529/X (sg13g2_buf_1)
         7    0.088    0.557    0.664    2.245 ^ fanout11528/X (sg13g2_buf_1)
         8    0.086    0.546    0.645    2.889 ^ fanout11527/X (sg13g2_buf_1)
    Endpoint: u_fft.out_re[13]$_DFF_P_   slack -5.12

The netlist also carries about 49,000 buffers and tie cells from synthesis,
which placement keeps. The global-route overflow (3,019, on Metal4 and Metal2) is
again at the pin rows of u_err and u_state.

3. Next fix
===========

Three flow changes follow from the paths, for the next run: remove the
synthesis buffers before placement, let the fanout repair choose stronger
buffers and build trees rather than chains, and repair setup after placement
with timing-driven placement. The pin rows of the 64x64 memories need wider
channels. The functional slack is far from the specification's target, so no
clock tree or routing was started on this netlist.
