============================
estuary-ec integration notes
============================

1. The block
============

estuary-ec is the echo canceller of the modem, a flat hard block in IHP SG13G2
with one clock at 138.24 MHz, 55,201 logic cells at the first synthesis and
ten SRAM macros. It
sits between the receive front end and the modulator on its west side and the
equalizer on its east side. Its monitor consumer is across the die. The block
is delivered in two outlines from one synthesized netlist. The full outline
(sign-off level ec_full) is for the current stepping. The cut outline (ec_cut)
is for the next stepping, whose larger LDPC decoder north of the block takes
the top 12% of the block's height.

2. Supplies and power grid
==========================

The block has two supply pins, VDD and VSS, both on TopMetal1. Inside, the
grid uses Metal5 and TopMetal1, and signals use Metal1 to Metal5. TopMetal2
belongs to the chip. The chip's TopMetal2 straps must cross the block's
TopMetal1 straps, and the block is fed at those crossings. The static IR drop
within the block is at most 3% per rail (36 mV at 1.2 V). This is the block's
share only, because the drop in the chip's grid adds to it. The SRAM supplies
VDD and VDDARRAY are both tied to VDD inside the block.

3. Outlines and pins
====================

Both outlines share the south edge and keep all macros at the same absolute
position. The cut outline is the full outline with the top 12% of its height
removed, and the cut line lies above all macros. The block specification,
section 8, derives the outline (about 2.4 mm2 of core at 45% utilization,
about 55% in the cut outline) and describes the floorplan.

Signal pins are on four edges. The west edge carries the receive input and the
reference stream (69 pins), the east edge the cancelled output (33), the north
edge the monitor stream (34), and the south edge clk, rst_n and scan (20).
West, east and south pins keep their absolute positions in both outlines, so
the west and east pins all lie below the cut line. The north pins keep their
order on the north edge of the cut outline. The layer and position of every
pin are given in the LEF view of each outline.

4. Port timing budgets
======================

Table 1 gives the specification's budgets per port group. Budgets are measured
against the mean clock arrival at the block's port registers. Every input is
characterized as driven by sg13g2_buf_2 and every output as driving 15 fF. The
block share is what remains of the 7.233 ns period after the external budget
and the 0.22 ns setup uncertainty.

Table 1. Port budgets

===================================  =======  ============  ============  ==========
Ports                                Dir      func budget   Block share   shift
===================================  =======  ============  ============  ==========
rx_valid, rx_i, rx_q                 in       2.9 ns        4.11 ns       5.0 ns
ref_valid, ref_type, ref_i, ref_q    in       3.6 ns        3.41 ns       5.0 ns
ref_ready                            out      3.6 ns        3.41 ns       5.0 ns
out_valid, out_i, out_q              out      2.9 ns        4.11 ns       5.0 ns
mon_valid, mon_data                  out      3.9 ns        3.11 ns       5.0 ns
mon_ready                            in       3.9 ns        3.11 ns       5.0 ns
scan_en, scan_mode, scan_in,         in, out  5.0 ns        2.01 ns       5.0 ns
scan_out
===================================  =======  ============  ============  ==========

In shift the period is 20 ns, so a 5.0 ns budget leaves the block 14.78 ns.
In func, rst_n is asynchronous and is not budgeted. In shift it reaches the
flip-flops through the synchronizer's bypass, bounded by the 20 ns period less
the 5.0 ns budget of the other ports; it has no removal check, since it is held
high through a shift and changes only with the clock stopped. The chip's own paths to these ports
(its wire, repeaters and the neighbor's register timing) must fit the func
budget in the second column.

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

The block has one clock port, clk, at 7.233 ns in func and 20 ns in shift. The
scan shift clock arrives on the same port. Inside, the macro clock pins are
taken from near the root of the clock tree, about 0.8 ns ahead of the register
tree at the slow corner. The insertion delay to the port registers is carried
in the Liberty view, and the chip must balance it against the registers of the
neighboring blocks.

rst_n is active low, asserted asynchronously and released through a
synchronizer inside the block. It must stay low for at least 4 cycles of a
running clk. After release the block clears its memories for 256 cycles, and
ref_ready is first high in cycle 259, where cycle 0 is the first cycle with
rst_n high. The block can be reset alone while the rest of
the chip runs. What every port does during reset is given in the interface
specification, section 6.

Scan has 8 chains of about 785 flip-flops each at the first synthesis, from scan_in[c] to scan_out[c]
at the south edge. The modes are func (scan_en = 0, scan_mode = 0) and shift
(scan_en = 1, scan_mode = 1), shifting at up to 50 MHz. In scan_mode the clock
gates are held open and the reset synchronizer is bypassed, so rst_n must be
held high during shift. In func, scan_en and scan_mode must be held low, and
scan_out must be ignored. Clock gating is used throughout the block.

8. Hand-off views
=================

make handoff builds the views of each outline from the block's own checkout
and the installed tools. They are the GDS, the LEF abstract, the Liberty timing
model, the gate-level netlist, the SPEF and the SDC of both modes. The netlist
of each outline is the one synthesized netlist with that outline's clock tree,
scan stitching and repair buffers.

9. Open items
=============

The layout has not yet been routed or signed off, in either outline. These
figures are therefore still estimates or plans:

* the outline, which the plan derived from a cell area estimate of about
  0.75 mm2 made before synthesis, and which is sized again from the first
  synthesis (55,201 logic cells, above the 34,000 of the plan) before RTL
  freeze
* the macro clock advance and the SRAM read and hold margins, which the clock
  tree runs will measure
* static IR drop, the final pin positions and every other layout figure,
  which the routed layout will give

Views built before sign-off are for floorplanning and timing budgets only.
