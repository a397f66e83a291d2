========================
estuary-ec design review
========================

1. Review of the plan
=====================

The plan of the block was reviewed before any design work, independently of
its writing, against the statement of work. Concrete cases were worked through
it step by step: steady-state operation, limits, errors and mode changes, and
the budgets of area, timing, clocking and pins. Only faults that could be shown
with a failing case were kept. The plan was then corrected, and the block
specification holds the corrected plan.

Table 1 lists the findings. The last column names what covers each one:
testbench runs of tb/ec_tb.sv by name (block specification, section 10), the
access assertions of the single-port SRAM wrappers (``rtl/ec_sram_1p_*.sv``),
project scripts, and flow runs recorded in runs/.

Table 1. Findings of the review

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The initialization pass cleared weights, history and powers but not
       u_echo, u_err or the upper halves of u_state. From an all-ones start,
       block 0 is cancelled with an estimate of all ones, and the first updates
       take unknown spectra, so outputs become unknown about three blocks later.
     - The pass writes zero to every bit of all ten macros, in parallel with
       the 256-word clear.
     - runs reset and workload, and the four-state simulation after reset
   * - DR-2
     - serious
     - Writes applied at the block boundary landed in the middle of the update
       pass, so a freeze or a new step bound split one update, and a reset by
       port B writes collided with the pass's own writes. A freeze that stopped
       the pass also stopped the moves of retiring spectra, so the oldest
       partitions used stale spectra after unfreeze.
     - Settings are copied when the pass starts, and writes accepted by
       cycle 387 apply to the pass that starts at 388. A reset makes that pass
       write zero. Freeze gates only the weight writes.
     - runs config and freeze
   * - DR-3
     - serious
     - At B = 256, or after B steps from 0 to 256 with a full ring, the word
       read for sample 32p − 256 already held sample 32p, and eight blocks of
       spectra were built from the wrong samples. A modulator with a fixed lead
       could not serve every value of B.
     - The ring tracks the numbers it holds, and a sample outside them reads
       as zero and sets the underrun flag. The interface states the lead window
       and the hold-back under ref_ready.
     - runs delay and late_ref, and run reset for the cycle from which
       underrun reads as set
   * - DR-4
     - serious
     - Lane 0's update pass read its history until cycle 75 of the next period
       while the engine wrote lane 0's bins from cycle 73, two accesses in one
       cycle on a single-port macro. Receive intervals of 17 cycles shortened
       the period and widened the overlap.
     - Lane 0 runs ahead of lane 1 and reads its history for the last time at
       cycle 68 of the next period, before the engine writes lane 0's bins from
       cycle 78. A period begins no sooner than 576 cycles after the previous
       one. Intervals other than 18 are counted.
     - run intervals, and the wrapper assertions on every single-port access
   * - DR-5
     - serious
     - The engine moves only when pushed, but the plan drained X and E at full
       rate while only the inverse's slow inputs pushed it. E was complete near
       cycle 405 instead of 200, and the last X bins reached lane 1's history
       during its filter pass.
     - Zero flushes follow E and the inverse, so every transform gets its
       73 further pushes. Y bins finished before the engine takes them wait
       in a queue of 8 words in each lane. The loop is 1,072 cycles, measured
       in the workload run.
     - run workload (exact compare and the loop_cycles figure), and the
       wrapper assertions
   * - DR-6
     - serious
     - The kit has no adder cells, so the cell estimate was low. Recomputed
       per product, the arithmetic gave 42,000 to 54,000 cells at LANES = 2,
       and the sizing rule would have chosen one lane for a floorplan drawn for
       two.
     - One complex product per lane serves both passes, the step is a power
       of two, and the estimate was recomputed for this library. Size is
       counted as logic cells, buffers and ties aside. The first synthesis
       gives 55,201 logic cells, and LANES stays 2, because the macros, the
       floorplan and the schedule are built for two lanes.
     - the cell count of the first synthesis, flat and per unit (block
       specification, section 7)
   * - DR-7
     - serious
     - Monitor words dropped in the middle of a frame, or a reset in the middle
       of a frame, left the consumer counting ratios across the next header and
       the read responses.
     - Every monitor word carries its type, ratio words their bin, read
       responses their address, and the next header counts the drops. One
       read response is held until it is accepted.
     - runs stalls and mon_reset
   * - DR-8
     - minor
     - The SRAM read path leaves about 1.15 ns after derate, uncertainty and
       the capture flip-flop's setup, and gated clock branches can take 0.3 ns
       of it.
     - Capture in a scan flip-flop at the macro pins, and advance the macro
       clocks (DR-9).
     - slow-corner timing of every macro read path in the placement and
       clock-tree runs in runs/
   * - DR-9
     - minor
     - At the slow corner the macro data and mask inputs need 1.0 ns of hold
       and the address about 0.8 ns, against about 0.3 ns of flip-flop
       clock-to-output, on several hundred inputs.
     - The macro clock pins are about 0.8 ns ahead of the register tree at the
       slow corner, and a project script reports the advance at every corner.
     - hold at both corners and the advance report, in the placement and
       clock-tree runs in runs/
   * - DR-10
     - minor
     - The multiplier pipeline registers were not counted, so a chain holds
       about 700 flip-flops, and a chain that ends far from scan_out uses much
       of its 5.0 ns budget.
     - The registers are counted in the estimate, and every chain ends in the
       south band beside scan_out.
     - the scan shift simulation through every chain, and shift-mode timing
       in the placement and clock-tree runs in runs/

2. Second reading
=================

A second reading of the corrected plan found four more cases. Table 2 lists
them in the same form.

Table 2. Findings of the second reading

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - Nothing set or restored the pairing of reference and receive sample
       numbers. A modulator that starts 1,000 samples late, or a reset of the
       block alone with the ring prefetched, leaves the streams misaligned for
       good.
     - A write to the ALIGN register renumbers the reference stream, empties
       the ring and requests an adaptation reset.
     - runs align and reset, and run packets for an ALIGN during a
       transform
   * - SR-2
     - serious
     - Freeze blocked the weight clearing that an adaptation reset or a new
       bulk delay needs, so weights built for the old delay stayed in use.
     - An adaptation reset or a change of B overrides freeze for one pass,
       and freeze then holds the zeros.
     - run freeze
   * - SR-3
     - serious
     - A second register read behind a held response either stalled the
       reference stream or was lost without trace.
     - One read is outstanding at a time. Further reads are dropped and
       counted, and ref_ready never waits for the monitor.
     - run packets
   * - SR-4
     - minor
     - After dropped monitor words, the ratios of two blocks could merge into
       one apparent frame.
     - Every ratio word carries the low 6 bits of its block index.
     - run stalls

3. Changes made in the RTL
==========================

The RTL changed the corrected plan in three places, and the block
specification describes the RTL. Table 3 lists the changes with their reasons.
They have not been through a separate review.

Table 3. Changes made in the RTL

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - Id
     - Change
     - Reason
     - Covered by
   * - RC-1
     - Lane 1 starts its filter pass at cycle 142 and its update pass at
       cycle 400, not 140 and 396.
     - One slot of 8 cycles behind lane 0, both lanes would reach u_err,
       u_state and the step control in the same cycles. Twelve cycles put
       them 4 cycles apart, and 142 follows the engine's last write to lane
       1's history at 141.
     - the access assertions of the SRAM wrappers and of the top level, in
       every run
   * - RC-2
     - The engine counts pushes in groups of 64 from reset, and every period
       pushes six whole groups (384 pushes). The Y group starts at push 192,
       in cycle 196, not 201.
     - The engine tracks every word by its push count modulo 64, so every
       transform must start on a multiple of 64 pushes. The last nine outputs
       of E come out with the first Y pushes, at cycles 197 to 205.
     - run workload (exact compare and loop_cycles), and the push count
       assertion of ec_seq
   * - RC-3
     - u_echo keeps the errors two samples to a word, and the engine uses it
       only in fixed cycles, at most every other cycle. The sample path takes
       the free cycles, and the engine never waits.
     - One engine access a push would leave the sample path without a free
       cycle. Receive intervals of 4 cycles or more are handled exactly, and
       shorter ones fail an assertion in ec_frame.
     - runs workload and intervals, and the assertions of ec_frame

4. Review of the band crossing change
=====================================

The change of the block specification's section 11 (registers at both ends
of every crossing between a lane's band and the center band, three stages in
the lane product and the step control) was reviewed independently in the
same way before its RTL was written. Table 4 lists the findings.

Table 4. Findings of the review of the band crossing change

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - BC-1
     - serious
     - Block b − 1 at 13-cycle intervals ends at 403, and sample 32b comes at
       576. The estimate of sample 32b is read at 404, before y_b[0] is
       written at 419, and the stale word of y_{b−2} is subtracted. The
       same held before the change, with the write at 416.
     - The specification requires the last sample of block b − 1 at cycle
       418 or later of period b − 1, and the reference model rejects
       stimulus that breaks the rule.
     - the model's check in every case that make cases writes, run intervals
   * - BC-2
     - serious
     - With a third stage in the step control, its last stage runs after the
       other lane's read has replaced PX and PE in the capture register of
       u_state.
     - ec_step takes X, E, PX, PE and the settings in its first stage only
       and carries them in its own registers. The shift row of the slot
       table gives the cycles in which the lane holds s_k.
     - every run (ratio words and step shifts compared exactly), ec_step's
       unit testbench, which changes the settings every cycle
   * - BC-3
     - moderate
     - The plan's open and close cycles of ec_step's clock gate contradicted
       the slot table, and an enable that followed lane 0 alone would stop
       ec_step during lane 1's last two bins.
     - The enable is the OR of both lanes' registered busy flags, high in
       cycles 389 to 664, and an assertion checks it at every step request.
     - the assertion in estuary_ec, in every run, and make gating, which
       holds the enable to cycles 389 to 664 of every period
   * - BC-4
     - moderate
     - Size, chain length and outline figures still describe the netlist
       from before the change, which adds over 1,000 flip-flops.
     - Table 9 of the specification gets the synthesis of the changed RTL,
       and the outline is sized again from it before the next floorplan run.
     - make synth
   * - BC-5
     - moderate
     - The butterfly delay lines' misses on their scan enable pins stay open,
       because no stage is added for them.
     - None in the RTL: the paths run from the scan_en port under the flow's
       shift-mode bound, a matter of the flow's buffering of scan_en.
     - the next placement run (open)
   * - BC-6
     - minor
     - The interface specification still gave LOOP_CYCLES as visible from
       cycle 479.
     - Cycle 482, and the specification's list of port timing changes
       names it.
     - runs workload and reset (register reads of LOOP_CYCLES)
   * - BC-7
     - minor
     - An output register gated only while a word waits could not clear
       mon_valid after the last word leaves, and the word would be sent
       twice.
     - mon_valid and the word type are clocked every cycle, and the FIFO and
       the response slot take mon_ready at data pins. The specification
       states each enable.
     - the testbench's check for a word accepted twice, in every run (runs
       stalls and mon_reset with the bench's own stalls), which make
       monitor-repeat-bad sees fail on the fault
   * - BC-8
     - minor
     - The update pass runs into the next period, where the engine's
       history writes use the new period index.
     - Each pass latches its own period index when it starts.
     - every run (weights compared through the outputs)
   * - BC-9
     - minor
     - The lanes' memories are cleared in cycles 3 to 258, not 2 to 257, and
       the reset of the new registers was not stated.
     - Both specifications give the lanes' cycles. Every valid, strobe and
       control bit of a crossing has an asynchronous reset at both ends.
     - run reset, the four-state simulation after reset
   * - BC-10
     - minor
     - The loop of 1,075 cycles was given as measured on RTL that the
       documents still described as the frozen one.
     - The specification marks it as derived until the changed RTL runs and
       scopes the coverage and mutant figures to the RTL that made them.
     - run workload (FIGURE loop_cycles)
   * - BC-11
     - minor
     - A block at 4-cycle intervals followed by a pause gives a measured loop
       of 1,509 cycles, against the limit of 1,152 that the testbench holds
       in every run.
     - The specification states that the limit holds at 18-cycle intervals,
       where the loop's events keep their cycles.
     - run workload

5. Review of the proposed register stages
=========================================

The register stages that the block specification's section 11.1 proposes
for the paths above 90% of the period were reviewed independently in the
same way before any RTL was written, and that section was then corrected.
The rows are built (sections 11.2 and 11.3), and the last column of Table 5
names the test or run that covers each finding and the commit it ran on.
Row 11's placement of the monitor FIFO (RS-4) is not in the flow.

Table 5. Findings of the review of the proposed register stages

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RS-1
     - serious
     - Row 10 loaded the head register only on a pop or on an arrival at
       an empty queue. Built without rows 8 and 9, lane 1's word 5 (bin 11)
       is popped at 207 as the only word held, while word 6 (bin 13)
       arrives. The pop loads the head from entry 6, which takes word 6
       only at the end of that cycle, so bin 13 is pushed at 209 with a
       word of the previous pass and all of y_{p+1} is wrong. Rows 8 and 9
       avoid the case only by their timing.
     - A pop of the only word held in the cycle of an arrival loads the
       head from the arrival register. The specification gives every case
       of the head register.
     - tb/unit/ec_queue_tb.sv, which pops the only word in an arrival
       cycle 1,243 times and fails on a head loaded from the entry
       (tests/cases/checks/ec_queue_head_rs1.sv), and the twelve runs,
       commit d30dc68
   * - RS-2
     - moderate
     - Row 10 did not say whether the queue still gives up a word in its
       arrival cycle. Without that bypass every lane 1 word from bin 13 on
       waits a cycle, bin 63 is pushed at 410, the loop takes 1,078 cycles
       and the estimate writes move to the even cycles 422 to 484.
     - The bypass is kept and is selected by the head register's own valid
       flag, not by a decode of the count. Bin 63 is pushed at 409 and the
       loop takes 1,077 cycles.
     - run workload (loop_cycles 1,077), make gating and the twelve runs,
       commit d30dc68; the unit bench's queue without bypass fails with
       bin 63 at 410
   * - RS-3
     - moderate
     - The census timed macro inputs with ideal clocks. The six address
       inputs of u_echo driven by the initialization pass are below
       0.503 ns there, so below −0.297 ns once the macro clocks lead by
       0.8 ns, and no change was proposed for them. Macro inputs between
       0.503 and 1.303 ns were not counted at all.
     - The census is run again with the advance at the macro clock pins
       before any row is built. u_echo's initialization address comes from
       a register of its own beside the u_echo address multiplexer, loaded
       a cycle ahead. Each group left above the limit gets a row or a
       written reason.
     - the census with the advance (commit 147f9a3, plan 11.1), run reset
       and the four-state simulation on the clearing registers (commit
       6d6440a), and the clearing checker of make gating (commit 1bce0d8)
   * - RS-4
     - moderate
     - Row 11 moved only the output registers and their hold multiplexer
       to the north pins. The FIFO's count and read pointer also take the
       pop, which contains mon_ready, so mon_ready would still cross lane
       1's band within the cycle, and the FIFO's read multiplexer would
       drive the hold multiplexer across the band, the pattern of R12's
       −2.876 ns.
     - The FIFO, the response slot and the output registers are placed
       together where the route from the north pins is short, with
       2.610 ns below the census limit for mon_ready to each of the three
       end buses. The port timing is unchanged.
     - runs stalls and mon_reset pass (commit d30dc68). Not covered: the
       flow does not place the FIFO and the output registers together, and
       R17's census keeps 24 endpoints from mon_ready to u_seq.mon_data
       at +0.044 ns, above 90% of the period
   * - RS-5
     - moderate
     - The registered butterfly flags of row 3 had no reset value. From an
       all-ones start, or a reset after push 32 of a group, X_1 starts
       with a butterfly in the wrong mode, every bin of X_1 is wrong, and
       so are y_1 to y_8 and the updates from E_1 to E_8. Rows 4, 7 and 10
       stated no reset either.
     - The flags reset asynchronously to their values for push 0. The
       request flags, the write strobe and the head valid reset to 0, data
       registers have no reset, and every new flip-flop joins the 8 scan
       chains.
     - run reset and the four-state simulation after reset (commit
       6d6440a), the gate simulation of the synthesis netlist from all ones
       (commits 2ca0122 and c7e7e09); the scan shift simulation needs a
       routed layout of the rows and was not run
   * - RS-6
     - minor
     - Row 1 kept nine Booth digits a part. With the conjugate taken by
       the digits' signs, operand B only holds 16-bit values, which eight
       digits give exactly (−32768 conjugates to +32768), so the ninth
       digit is always zero and costs 12 flip-flops and a Booth row in
       each part.
     - Eight digits a part, 28 flip-flops, and a tree of 19 rows instead
       of 21, which is one level of 3:2 compression fewer.
     - ec_cmul's unit testbench with operand B at −32768 in both passes
       (commit 8a5fb88), and the twelve runs, commit d30dc68
   * - RS-7
     - minor
     - The area of the rows was not estimated. At the 50.3 um2 a
       flip-flop of Table 9a's change, they take ec_full from 45.8% to
       about 47.4% and ec_cut from 54.4% to about 56.2%, above its target
       of 55% before repair and the clock tree.
     - The specification gives the area of the corrected rows (739
       flip-flops, about 37,200 um2) and both utilizations, and the
       placement that checks the rows places both outlines.
     - make synth (commit d30dc68: 8,780 flip-flops, 727 more than R16's
       netlist), and both outlines placed in run R17; make utilization was
       not run on them
   * - RS-8
     - minor
     - The rows move figures that both specifications state, and "up to
       two cycles" left Table 2a open. Loaded at offset 8 as before, the
       step shift scales the eighth product of a bin with s_{k+1}, and
       loaded at offset 10, the first with s_{k−1}.
     - The lane loads the step shift at the end of offset 9, from an
       ec_step output that holds it until the other lane's result. The
       specification lists every figure that the built change restates,
       with the model's stimulus rule and the entry 7 mutant argument.
     - make gating, the twelve runs against the model with the bound at
       cycle 420, and the mutants group (29 of 30, 19 of 20), commit
       d30dc68
