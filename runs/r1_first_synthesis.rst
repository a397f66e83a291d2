================================
R1. First synthesis of the block
================================

1. Run
======

Flat synthesis of the full RTL at LANES = 2 with the flow's script
(flow/tcl/synth.tcl, ``make synth-units`` for the per-unit figures), the
kit's slow Liberty and the ORFS area script for ABC. Logic cells leave out
buffers, tie cells and macros, as the sign-off size check counts them.

2. Result
=========

The first netlist, with the lanes' complex product written as four plain
products, held about 88,000 logic cells. The lanes alone were 22,000 each and
the engine 31,000. The multipliers were the cause, because the kit has no
adder cells and each product bit costs several gates.

The complex multiplier was then rewritten as Booth radix-4 rows reduced to one
carry-save pair per output, registered between its two stages. The table
gives the per-unit counts of that netlist (``make synth-units`` on the RTL as
first integrated, before commit 407d3a6), and the flat run of the same RTL
gave 55,201 logic cells and 6,282 flip-flops.

Table 1. Logic cells by unit after the carry-save multiplier

==========  ===========  ==========
Unit        Logic cells  Flip-flops
==========  ===========  ==========
u_fft       24,065       2,853
u_lane0     13,570       1,030
u_lane1     13,702       1,030
u_step      5,313        118
u_frame     3,836        473
u_seq       2,249        502
top         608          226
==========  ===========  ==========

3. Decision
===========

The block is 1.62 times the plan's 34,000 logic cells and below the locked
ceiling of 68,000. With LANES = 1 the count would come nearer 34,000, but the
RTL, the schedule, the model and the floorplan are built for two lanes and ten
macros, and LANES = 1 only elaborates. LANES therefore stays 2, and the size
against the plan stays an open item. The engine is the largest excess (24,000
against 12,500): its two twiddle products and its butterflies are the next
place to save area.
