============================
estuary-ec integration notes
============================

1. The block
============

estuary-ec is the echo canceller of the modem, a flat hard block in IHP SG13G2
with one clock at 138.24 MHz and ten SRAM macros. It sits between the receive
front end and the modulator on its west side and the equalizer on its east
side. Its monitor consumer is across the die. The block is built in two
outlines from one synthesized netlist. The full outline (sign-off level
ec_full) is for the current stepping. The cut outline (ec_cut) is for the
next stepping, whose larger LDPC decoder north of the block takes the top 12%
of the block's height.

ec_full is signed off on run R28. ec_cut is not signed off, and its timing is
not closed (section 9). Every layout figure below comes from one of two routed
databases and names it. The figures of ec_full come from run R28, which takes
the routed layout of run R26 (RTL of commit e51013d, flow of commit 0d196ce)
through the routed repair of commit c0c6026. Those of ec_cut come from run
R31 (flow of commit 8d5e41b), laid out from the same synthesized netlist,
which has 63,073 logic cells and 8,951 flip-flops (R28's sign-off), with 45
rows cut.

The committed views in handoff/ are those of R28 for ec_full and of R31 for
ec_cut (section 8), both from that netlist. They serve floorplanning,
budgeting and the chip's first timing runs. The views of ec_cut carry its
setup miss, and are to be built again once ec_cut is signed off.

2. Supplies and power grid
==========================

The block has two supply pins, VDD and VSS, each a set of TopMetal1 straps
(2.2 um wide at a pitch of 75.6 um for each net) running north to south over
the whole core. Inside, the grid uses Metal5 and TopMetal1, and signals use
Metal1 to Metal5. TopMetal2 belongs to the chip, whose straps must run east to
west across the block's TopMetal1 straps and connect to them with TopVia2 at
the crossings. The block has no other feed. The SRAM supplies VDD and
VDDARRAY are both tied to VDD inside the block.

The specification allows 3% static drop per rail from the chip's supply to the
cells. Because the drops of the chip's grid and of the block's grid add, the
block takes 1% of it (12 mV at 1.2 V) and the chip's grid, package and pads
the other 2%. Sign-off holds the block to the specification's 3% and feeds
it over the whole length of every TopMetal1 strap, so the figures of Table 1
show how much of the share the block uses when it is fed well. A chip grid with few
TopMetal2 straps over the block feeds each strap at fewer points and raises
the block's drop. Table 1 gives the measured drop at the workload's power.

Table 1. Static drop within the block

=======  ============  ===============  ===============  ===============
Rail     Share         ec_full (R28)    ec_cut (R31)     Power
=======  ============  ===============  ===============  ===============
VDD      1% (12 mV)    0.153%           0.206%           125.4 mW in
VSS      1% (12 mV)    0.145%           0.181%           R28, 120.7 mW
                                                         in R31
=======  ============  ===============  ===============  ===============

The figures come from the sign-off command's ir and power groups, with the
testbench's workload activity at the typical corner. In R28 the drop is
1.84 mV on VDD and 1.74 mV on VSS, and in R31 it is 2.48 mV on VDD and
2.17 mV on VSS.

3. Outlines and pins
====================

3.1 Outlines
------------

Both outlines share the south edge. The cut outline is the full outline with
the top 12% of its height removed. The block specification, section 8,
derives the outline and describes the floorplan. In ec_cut every macro lies
below the cut line. In R28's ec_full, lane 1's two weight memories stand
along the north edge, outside the cut outline, while lane 1's history memory
(y = 986.58 um), u_err and u_state (y = 967.68 um) stand inside it. Table 2
gives both outlines.

Table 2. Outlines

==========================  ========================  ========================
Item                        ec_full (R28)             ec_cut (R31)
==========================  ========================  ========================
die (um)                    2,326.56 x 1,391.04       2,326.56 x 1,220.94
die area                    3.236 mm2                 2.841 mm2
core (um)                   7.68 to 2,318.88 in x,    7.68 to 2,318.88 in x,
                            7.56 to 1,383.48 in y     7.56 to 1,213.38 in y
utilization, routed         53.2%                     63.1%
stepping                    current                   next, with the larger
                                                      LDPC decoder
==========================  ========================  ========================

ec_cut has 45 rows of 3.78 um cut from the full height (170.10 um, 12.23%
of it). Run R24 had cut 44 (166.32 um), 0.60 um less than 12%, and its
north pins stood 3.78 um higher. The block specification, section 8.1,
derives the cut.

In R28's ec_full the strip above y = 1,220.94 um, the north edge of the cut
outline, holds lane 1's two weight memories, whose lower edges lie 3.78 um
above that line. Between them, lane 1's placement fence reaches up to the
core's top edge (x from 733.07 to 1,593.60 um), in front of the north pins. The strip also
holds the wires from the north pins and the TopMetal1 straps. No report of
R28 counts the standard cells placed in it. In the next stepping the decoder
takes this strip, and the cut outline's north pins face it. The decoder must
leave the 34 north pins (x from 965 to 1,362 um) free for the monitor wires,
which the chip routes through or around it to the consumer.

3.2 Pins
--------

Signal pins are on four edges. The west edge carries the receive input and the
reference stream (69 pins), the east edge the cancelled output (33), the north
edge the monitor stream (34), and the south edge clk, rst_n and scan (20).
West, east and south pins keep their absolute positions in both outlines, so
the west and east pins all lie below the cut line. The north pins keep their
order on the north edge of the cut outline and their x positions.
make handoff-pins proves this on the LEF abstracts of both outlines and proves
that each LEF's pins lie where its routed database puts them.

In both outlines the west and east pins stand over a fixed span of the
centre band, y from 496.79 to 829.83 um (PIN_SPAN_UM), and the floorplan
stage fails if the span leaves the centre band of either outline. The pin
proof (flow/tcl/check_pins.tcl) passed on the final databases and abstracts
of R28's ec_full and R31's ec_cut. It found the west, east and south pins
unchanged and the north pins in the same order.

Tables 3 to 6 are generated by tools/pin_table.py (make pin-tables) from the
LEF abstracts of both outlines. The generator stops unless every west, east
and south pin stands at the same position in both abstracts. With R28's
abstract for ec_full and R31's for ec_cut it writes the tables below.

.. include:: integration_pins.inc

4. Port timing
==============

4.1 Budgets
-----------

Table 7 gives the specification's budgets per port group. Budgets are measured
against the mean clock arrival at the block's port registers. Every input is
characterized as driven by sg13g2_buf_2 and every output as driving 15 fF. The
block share is what remains of the 7.233 ns period after the external budget
and the 0.22 ns setup uncertainty.

Table 7. Port budgets

===================================  =======  ============  ============  ==========
Ports                                Dir      func budget   Block share   shift
===================================  =======  ============  ============  ==========
rx_valid, rx_i, rx_q                 in       2.9 ns        4.11 ns       5.0 ns
ref_valid, ref_type, ref_i, ref_q    in       3.6 ns        3.41 ns       5.0 ns
ref_ready                            out      3.6 ns        3.41 ns       5.0 ns
out_valid, out_i, out_q              out      2.9 ns        4.11 ns       5.0 ns
mon_valid, mon_data                  out      3.9 ns        3.11 ns       5.0 ns
mon_ready                            in       3.9 ns        3.11 ns       5.0 ns
scan_in, scan_out                    in, out  5.0 ns        2.01 ns       5.0 ns
scan_en                              in       held at 0     none          5.0 ns
scan_mode                            in       held at 0     none          held at 1
===================================  =======  ============  ============  ==========

In shift the period is 20 ns, so a 5.0 ns budget leaves the block 14.78 ns.
The chip's own paths to these ports (its wire, repeaters and the neighbor's
register timing) must fit the func budget in the second column.

scan_en is timed in shift alone, to the scan enable of every scan flip-flop,
for setup and hold. scan_mode is static in operation and in test, and each
mode holds it by case analysis.

rst_n is asynchronous and has no budget. In func it reaches only the data pin
of the synchronizer's first stage, within 5.0 ns of the pin. In shift it also
reaches the registers' resets and the gates of ref_ready, out_valid and
mon_valid through the synchronizer's bypass, within the 20 ns period less the
5.0 ns budget of the other ports. It has no hold or removal check, because it
is unrelated to clk in func and is held high through a shift, changing only
with the clock stopped.

4.2 Timing models and integration constraints
---------------------------------------------

The Liberty models (section 8) describe the routed block as one cell,
estuary_ec, with a setup and a hold arc from clk to every input and a clock
to output arc, tabled against load, to every output. There is one model for
each mode and corner, and the chip loads exactly one corner in a session,
because a session with several corners mixes their clock latencies. Setup is
timed with the slow model and hold with the fast and slow models. Each model
is written from the block's own extraction at its corner and from the mode's
sign-off constraints without set_driving_cell, so that its arcs count from
the clk pin and hold no delay of a cell in front of it. The insertion delay
of section 7.1 is therefore inside the arcs, and the model's
min_clock_tree_path and max_clock_tree_path give the earliest and latest
clock arrival at a sink. The arcs also hold the block's 5% derates, so the
chip must set no derate on the block's instance.

The integration constraints give the same budgets as seen from outside the
block. They are the mode's constraints as the timer reads them on the routed
block, with each port delay counted from the clock edge at the clk pin rather
than from a register clock pin. An input's delay grows by that pin's clock
arrival and an output's shrinks by it, taken late for an input's maximum and
an output's minimum and early for the others, as the timer takes them. At the
slow corner in func mode (ec_full, R28) the receive inputs read 6.66 ns at
most and 3.40 ns at least, and the cancelled outputs -0.50 ns at most. Because
the arrival differs by corner, so do these files. A neighbor's path that
meets them at the block's pin meets the budget of Table 7, provided that the
chip's clock tree brings clk to the block that much ahead of the neighbors'
registers (Table 9).

make model-compare times each routed block with the models' constraints and
each model, inside a wrapper with the same ports, with the integration
constraints and no derate on the model, and reports the worst port path of
each kind. Table 8 gives the result for func mode.

Table 8. Worst port slack (ns), routed block against its model, func mode

================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Outline           Corner    Input               Input               Output              Output
                            setup               hold                setup               hold
----------------  --------  ------------------  ------------------  ------------------  ------------------
                            block     model     block     model     block     model     block     model
================  ========  ========  ========  ========  ========  ========  ========  ========  ========
ec_full (R28)     slow      0.155     0.395     0.267     0.460     0.270     0.184     0.394     0.272
ec_full (R28)     typical   0.849     1.000     0.148     0.270     1.320     1.219     0.223     0.144
ec_full (R28)     fast      1.227     1.329     0.055     0.146     1.571     1.500     0.116     0.061
ec_cut (R31)      slow      -0.109    0.151     0.395     0.619     0.056     0.020     0.300     0.177
ec_cut (R31)      typical   0.688     0.837     0.239     0.380     1.149     1.127     0.159     0.080
ec_cut (R31)      fast      1.115     1.216     0.136     0.232     1.756     1.697     0.074     0.018
================  ========  ========  ========  ========  ========  ========  ========  ========  ========

The model reads the inputs better than the routed block by up to 0.26 ns in
setup and 0.22 ns in hold, and the outputs worse by up to 0.12 ns. In ec_full
the largest difference is in input setup at the slow corner. There the routed
block's worst path runs from scan_in[1] to the scan input of a partial product
register of lane 0's multiplier (0.155 ns), and the model's worst path starts
at scan_in[1] too (0.395 ns). At the fast corner the routed block's worst
input hold path runs from ref_type[0] into the framing unit (0.055 ns), and
the model's worst input hold slack is 0.146 ns. In ec_cut the routed block's
worst input setup path at the slow corner runs from mon_ready to
u_seq.queue_count[1] and misses by 0.109 ns, while the model's worst input
path starts at scan_in[5] and meets with 0.151 ns (section 9); its worst input
hold path runs from rx_valid into the framing unit at every corner. The chip
must therefore keep 0.24 ns of margin on the paths into ec_full and 0.26 ns on
those into ec_cut at every corner, or time them with the block's netlist and
parasitics (section 8). The rows come from tools/model_compare.tcl, the script
of make model-compare, on the views of R28 and R31.

5. Monitor consumer
===================

The monitor stream has 3.9 ns on the chip's side in each direction, because its
consumer is across the die. The route from the north pins to the consumer needs
repeaters, and mon_ready must travel the same distance back within its 3.9 ns.

The canceller never waits for mon_ready. The consumer receives 66 words a block
(576 cycles) and any read responses. The two headers are queued at cycles 388
and 389 of a period and the 64 ratio words one every 4 cycles from cycle 404
to cycle 80 of the next period. The block buffers at most 5 frame words (4 in
its FIFO, 1 on the port). A consumer that holds mon_ready low for more than
about 16 cycles during a frame therefore loses words. Lost words are counted in
the next frame header, every word carries its type, and every ratio word
carries its bin and the low 6 bits of its block, so a consumer can always
resynchronize. A register read response is never lost. The formats are in the
interface specification, section 5.

6. Modulator and ALIGN
======================

The modulator must offer reference sample n before receive sample n − 60 + B is
taken, where B is the bulk delay, and must hold samples back while ref_ready is
low. The rule is derived in the interface specification, section 3.3. Register
writes and reads travel in the same stream and wait behind ref_ready like
samples.

The pairing of reference and receive samples is not kept across a reset or a
break of either stream. Software must write ALIGN (interface specification,
section 3.4) after any reset of the block and after any break or restart of
either stream, and must rewrite the configuration after a reset. The output
is not cancelled correctly until then.

7. Clock, reset and scan
========================

7.1 Clock
---------

The block has one clock port, clk, at 7.233 ns in func and 20 ns in shift. The
scan shift clock arrives on the same port. The macro clock pins are taken from
near the root of the clock tree, ahead of the register tree, so that the SRAM
reads have time (block specification, section 6.2). Table 9 gives the clock
arrival at the registers whose data come from an input port or go to an
output port, their spread, and how far the macro clock pins lead the median
register, all counted from the clk pin without a driver in front of it. They
come from make handoff-clocks (flow/tcl/check_clocks.tcl) in func mode, on
the routed databases and the extraction of each corner. The typical corner
takes the flow's nominal extraction. The slow and fast corners take the same
extraction with its capacitance scaled by 1.12 and 0.88 and its resistance
nominal, as sign-off takes them. The rows of Tables 8 and 9 and the committed
models come from the views of R28 (ec_full) and R31 (ec_cut) with this
scaling.

Table 9. Clock at the port registers and the macros, func mode

================  =======  ==========  ==========================  ==========  ===============
Outline           Corner   Mean        Skew at the port            Macro       Macro advance,
                           arrival at  registers (earliest to      advance,    range
                           the port    latest)                     mean
                           registers
================  =======  ==========  ==========================  ==========  ===============
ec_full (R28)     slow     3.697 ns    0.511 ns (3.451 to 3.963)   0.916 ns    0.835 to 1.013
ec_full (R28)     typical  2.352 ns    0.316 ns (2.198 to 2.515)   0.588 ns    0.529 to 0.630
ec_full (R28)     fast     1.618 ns    0.230 ns (1.501 to 1.731)   0.391 ns    0.340 to 0.437
ec_cut (R31)      slow     3.555 ns    0.427 ns (3.356 to 3.783)   1.065 ns    0.955 to 1.199
ec_cut (R31)      typical  2.260 ns    0.284 ns (2.137 to 2.420)   0.675 ns    0.613 to 0.736
ec_cut (R31)      fast     1.556 ns    0.214 ns (1.466 to 1.680)   0.451 ns    0.405 to 0.481
================  =======  ==========  ==========================  ==========  ===============

The port registers are the registers whose data come from an input port or go
to an output port, through logic only. There are 240 of them in each
outline. The sign-off constraints count the port budgets from the mean
arrival over all registers, which is 3.580 ns in R28's ec_full and 3.527 ns
in R31's ec_cut at the slow corner (from make handoff). In R28's ec_full the
median register's arrival is 3.536 ns at the slow corner, and the clock pins
of the ten macros lead it by 0.835 to 1.013 ns. In R31's ec_cut the median
register's arrival is 3.556 ns, and the macros lead it by 0.955 to 1.199
ns, more than the specification's 0.8 ns.
The chip must balance the mean arrival of its corner against the neighbors'
registers, because the budgets of Table 7 count from it.

7.2 Reset
---------

rst_n is active low and is sampled by a two-stage synchronizer inside the
block, so its assertion and its release both reach the logic at the second
clock edge after the pin changes. The block has one clock domain, so rst_n is a
reset of the block alone, and the rest of the chip can run through it. Table 10
gives each way in which the block is reset and how long it must last. What
every port does during reset is given in the interface specification,
section 6.

Table 10. Resets

==========================  ======================================  ==========================================
Reset                       Minimum length                          After it
==========================  ======================================  ==========================================
rst_n low, func             2 cycles of a running clk               memories cleared in cycles 2 to 257, where
                                                                    cycle 0 is the first with rst_n high;
                                                                    ref_ready first high in cycle 259
rst_n low, scan_mode = 1    the flip-flops' reset pulse width,      rst_n acts on the flip-flops directly,
                            with clk stopped                        through the synchronizer's bypass; it
                                                                    must stay high during a shift
CTRL.adapt_reset, ALIGN,    one register write in the reference     every weight written as zero by the next
change of BULK_DELAY        stream                                  update pass (cycle 388 of a period)
==========================  ======================================  ==========================================

rst_n must be low at two rising edges of clk, with the clock running, and the
block enters reset two cycles after the pin falls. The neighbours must ignore
the block's handshakes from power-up to the second rising edge of clk with
rst_n low, and may go on with transfers in the two cycles after rst_n falls,
whose words the reset then discards (interface specification, section 6.3).

After a reset by rst_n, software must write the configuration again and then
ALIGN (section 6).

7.3 Scan
--------

Scan has 8 chains, from scan_in[c] to scan_out[c] at the south edge, stitched
by placement. The modes are func (scan_en = 0, scan_mode = 0) and shift
(scan_mode = 1, scan_en timed at the shift clock, high while shifting),
shifting at up to 50 MHz. In scan_mode the clock gates are held open and the
reset synchronizer is bypassed, so rst_n must be held high during shift. In
func, scan_en and scan_mode must be held low, and scan_out must be ignored.
Clock gating is used throughout the block. Table 11
gives the chains as the flow stitched them in R26 for ec_full, whose layout
R28 repaired without stitching again, and in R27 for ec_cut, whose
placement R31 took. The scan shift simulation (make scan-sim) passed on the
final netlists of R28's ec_full and R31's ec_cut, where every chain shifted
its pattern after exactly its length.

Table 11. Scan chains

=======  ===========  ============  =================  ================
Chain    Input        Output        Flip-flops,        Flip-flops,
                                    ec_full (R28)      ec_cut (R31)
=======  ===========  ============  =================  ================
0        scan_in[0]   scan_out[0]   1,119              1,119
1        scan_in[1]   scan_out[1]   1,119              1,119
2        scan_in[2]   scan_out[2]   1,119              1,118
3        scan_in[3]   scan_out[3]   1,119              1,119
4        scan_in[4]   scan_out[4]   1,119              1,120
5        scan_in[5]   scan_out[5]   1,119              1,119
6        scan_in[6]   scan_out[6]   1,118              1,118
7        scan_in[7]   scan_out[7]   1,119              1,119
total                               8,951              8,951
=======  ===========  ============  =================  ================

The chains are stitched again in each layout, so the order of their
flip-flops is that layout's (reports/scan_chains.txt beside the database).

8. Hand-off views
=================

make handoff builds the views of each outline into build/handoff/OUTLINE
from that outline's final database, GDS and extraction, with the scripts
flow/tcl/handoff_*.tcl, and checks them. Each view is a make target with a
content key, as the flow's stages are, so it is built again only when its
inputs change. The netlist of each outline is the one synthesized netlist
with that outline's clock tree, scan stitching and repair buffers. Table 12
lists the views.

Table 12. Views of each outline

==================================  ================================  ==============================================
View                                File in build/handoff/OUTLINE     Made from
==================================  ================================  ==============================================
layout                              estuary_ec.gds                    the flow's final GDS, with the filler cells
                                                                      placed before the detailed route
LEF abstract                        estuary_ec.lef                    write_abstract_lef on the final database
netlist                             estuary_ec.v                      write_verilog
netlist with supply pins            estuary_ec_power.v                write_verilog -include_pwr_gnd
parasitics                          estuary_ec_CORNER.spef            typical: the flow's extraction; slow and fast:
                                                                      the same extraction with capacitance scaled by
                                                                      1.12 and 0.88
timing models                       estuary_ec_MODE_CORNER.lib        write_timing_model, one mode and corner a
                                                                      session (section 4.2)
sign-off constraints                func.sdc, shift.sdc               constraints/
integration constraints             MODE_CORNER_integration.sdc       the mode's constraints with port delays counted
                                                                      from the clk pin (section 4.2)
==================================  ================================  ==============================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C; the macros' fast view is at -55 C), and the modes func and
shift. make handoff-OUTLINE builds one outline's views. Every target writes
its own view. make handoff also writes the clock reports of section 7.1 (make
handoff-clocks) and runs two checks. The first (make handoff-pins) is the pin
proof of section 3.2. The second, built with the LEF (abstract.checked),
holds the LEF against the GDS: every shape of Metal1 to Metal5 and TopMetal1
lies under a pin or an obstruction of its layer, no signal pin lies wholly
under an obstruction, VDD and VSS are TopMetal1 pins alone, and no shape is
on TopMetal2. In R28's ec_full abstract the obstructions cover 92.9% of
the die on Metal1, 90.6% on Metal2, 90.8% on Metal3, 62.2% on Metal4 and
54.7% on Metal5. TopMetal1 is obstructed over the whole core (98.2% of the
die), supply pins included, as OpenROAD writes it.

The GDS holds filler cells (94,362 in R28's ec_full and 72,747 in R31's ec_cut, as counted by make
utilization) and no metal fill. The flow has no metal fill step, so the
chip's fill covers the block too.

The LEF abstracts and the Liberty models of both outlines are kept under
handoff/ in the repository, and the sign-off command compares them with the
views that make handoff builds. The copies there are those of R28
(ec_full) and R31 (ec_cut). The sign-off command's rebuilt check passed on
R28's ec_full, 7 of 7 views, against the views that make handoff built from
its database, and 7 of 7 on R31's ec_cut. Once ec_cut is signed off,
make handoff-update copies its views there.

9. Open items
=============

ec_full of run R28 passes every group of the sign-off command, so the setup
miss and the shift-mode port register skew of run R26 are closed. At the slow
corner its worst setup slack is +0.060 ns in func, on the path from
u_frame.error_return[1] to u_fft.input_re[4] that missed by 0.090 ns in R26,
and its worst hold slack is +0.013 ns. The skew at its port registers is
0.379 ns in func against 0.5 and 0.494 ns in shift against 0.6, both at the
slow corner. Its detailed route ended with no violation after six iterations
(run R26), and both rounds of R28's routed repair routed the nets they
changed with no violation and no antenna net. ec_cut of run R31 is routed
from the same netlist with no router violation and no antenna net after
two rounds of routed repair, and in its sign-off run it passes DRC (862 KLayout rules, density
not checked) and LVS. It misses setup,
capacitance on two memory output pins and the shift-mode skew at the port
registers. Table 13 lists what is still open, with its figure and the run
that measured it. The views of ec_cut carry its misses.

Table 13. Open items

=========================  ===================================================  =============
Item                       Figure                                               Run
=========================  ===================================================  =============
setup, ec_cut              -0.693 ns at the slow corner in func on 28 of        R31
                           18,710 endpoints (TNS -3.35 ns). The worst path
                           runs from u_lane1.init_done_held to the address
                           of u_lane1.u_wgt_q through an sg13g2_nand2_2 and
                           an sg13g2_o21ai_1 driving 274 and 140 fF.
capacitance, ec_cut        over on 2 memory output pins at every corner:        R31
                           u_lane0.u_wgt_i A_DOUT[17] 91.4 fF and
                           u_lane1.u_wgt_i A_DOUT[16] 87.9 fF against 64 at
                           the slow corner
port skew, ec_cut          0.984 ns at the slow corner and 0.675 ns typical     R31
                           against 0.6 in shift mode, 24 of 8,951 registers
                           over (worst u_lane1.weight_new_re[23] at 5.149 ns
                           against the mean of 4.166 ns)
input setup at the         -0.109 ns at the slow corner from mon_ready to       R31
integration constraints,   u_seq.queue_count[1] with the integration
ec_cut                     constraints of func mode (make model-compare),
                           where the model reads +0.151 ns (Table 8)
utilization                53.2% routed in ec_full against 45% and 63.1% in     R28, R31
                           ec_cut against 55%, each to be within 5 points, by
                           make utilization
macro clock advance        0.835 to 1.013 ns in ec_full at the slow corner      R28, R31
                           (mean 0.916 ns) against the specification's 0.8 ns,
                           and 0.955 to 1.199 ns in ec_cut (mean 1.065 ns,
                           Table 9).
repair at global route     reaches -0.164 ns on ec_full before its              R26
                           legalization, which leaves -0.404 ns for the routed
                           repair of R28 to close
lane queue head register   taken out again: its netlist did not pass the route  E14, E15
                           stage (GRT-0232)
size                       63,073 logic cells, 1.86 times the specification's   R28
                           34,000, in the netlist of both outlines
surviving mutants          2 in each sign-off run, rtl/ec_frame.sv:545 and      R28, R31
                           rtl/ec_queue.sv:64 in both
metal fill                 none in the GDS; the chip's fill covers the block    this hand-off
views at chip level        the models, the abstract and the integration         this hand-off
                           constraints have not been read in a chip-level run
=========================  ===================================================  =============
