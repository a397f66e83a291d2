=================================================
R2. Outline sized from the pre-synthesis estimate
=================================================

1. Run
======

``make place`` on the first real netlist, with the outline sized from the
plan's 0.75 mm2 of standard cells at 45% utilization (die 2,206.56 by
1,111.32 um).

2. Result
=========

Global placement reported a utilization of 76.5%, and detailed placement
failed on seven flip-flops of the engine's first delay line::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  u_fft.bf2i0_line_im\[217\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

3. Cause and fix
================

The netlist's cells, with scan flip-flops, ties and repair buffers, take
about 0.97 mm2, not 0.75, so the 45% outline was too small. The outline is now
computed in flow/tcl/outline.tcl from the synthesized cell area
(OUTLINE_CELL_AREA_UM2 in flow/config.mk), which gives a die of 2,206.56 by
1,345.68 um for the full outline and 2,206.56 by 1,183.14 um for the cut
outline. The placed utilization by the plan's definition is then 44.3% (run
R3, flow/tcl/check_plan.tcl).
