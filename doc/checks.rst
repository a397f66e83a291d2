=========================
estuary-ec project checks
=========================

1. Checks
=========

The sign-off command judges the testbench, equivalence, crossings, timing,
the layout, DRC and LVS. A few targets of the statement of work lie outside
it, and the project checks them with scripts of its own in tools/checks and
flow/tcl/check_clocks.tcl. Each check is a make target that ends with one line
starting PASS or FAIL and exits non-zero when it fails. A missing tool, file or
report section, an unparsed line, a crash or a time-out is a failure. Each
check also has a target that runs it on a bad input and passes only when the
check fails there with the expected message.

Table 1 lists the checks and their inputs. The placed or routed database of an
outline is the newest of final.odb, 8_cts.odb, 7_grt.odb and 6_place.odb in
build/ec_full and build/ec_cut. FULL_DB, CUT_DB and CLOCK_DB name other
databases on the make command line.

Table 1. Checks

==============  ================================  ==========================================
Target          Input                             Fails when
==============  ================================  ==========================================
scan-sim        netlist of each outline's         a chain does not give its pattern after
                database, chain report            exactly its length
xcheck          RTL of design.json                a control output is unknown, or data are
                                                  unknown while their valid is high
gating          RTL of design.json, the           an operand register of a lane, a queue
                testbench runs of design.json,    entry or ec_step is clocked in another
                the model's estimate write        cycle than its own, an estimate word
                cycles                            reaches u_echo in another cycle or word,
                                                  a memory's clearing writes differ from
                                                  the specification, or the bench run
                                                  fails
loop-edge       RTL of design.json, case          as gating, on a block that ends in the
                loop_edge                         earliest cycle allowed
period-cases    RTL of design.json, the cases     as gating, on owed period starts, loops
                of Table 13a of the block         past the limit and resets of the
                specification                     shortest length, or a handshake is high
                                                  at an edge in reset
fill-proof      ec_seq of rtl/                    the sequencer can take an engine result in
                                                  the cycle after one of the first 73 pushes
                                                  after reset
step-proof      ec_step of rtl/, the reference    an output of ec_step can differ from the
                copy of its pre-change stage 3    reference copy's in a cycle from the third
                                                  clock edge on, or the proof is undecided
utilization     databases of both outlines        utilization lies outside its target
pins            databases of both outlines        a west, east or south pin moves, or the
                                                  north pins change order
clock-report    database with a clock tree        a clock tree pin is over its slew limit
targets         databases of both outlines        the outline, macros, grid layers or clock
                                                  gates differ from the specification
handoff-pins    final databases and LEF           the pins check fails on the abstracts, or
                abstracts of both outlines        an abstract's pin is not where its
                                                  database puts it
abstract        LEF abstract and GDS of an        a routed shape lies outside the abstract's
                outline                           pins and obstructions, or a pin is badly
                                                  placed or on a wrong layer
==============  ================================  ==========================================

The target checks runs the first eleven, and make handoff the last two (the
abstract check with each outline's LEF, as
build/handoff/OUTLINE/abstract.checked).
checks-bad runs every bad input. The checks use at most two threads, and
those of make handoff three.

make signoff ends with the sign-off command's verdict on each level and fails
unless every level ends in SIGNOFF PASS (make signoff-verdict). A level that
ends in SIGNOFF OPEN, with every failure on the pending list, is reported as
not signed off. The bad input (make signoff-verdict-bad) is a pair of reports
in which ec_full passed and ec_cut is open
(tests/cases/checks/signoff_report_pass.json and signoff_report_open.json).

2. Scan shift simulation
========================

The netlist is written from the database by OpenROAD and simulated in Icarus
with the kit's standard-cell models and the SRAM models in their functional
form. scan_mode and scan_en are held at 1, rst_n at 1 and the clock at 50 MHz.
Each chain k shifts its own pseudo-random sequence (a 16-bit LFSR) from
scan_in[k] for its length plus 256 cycles. scan_out[k] must show the bit taken
L cycles earlier in every cycle from L on, where L is the chain's length in
the flow's chain report (reports/scan_chains.txt beside the database). The
testbench also reports the delay at which the output agrees, so a chain that
is one flip-flop short shows as such.

The kit's models have no delay. Behind a clock gate or a clock buffer a
flip-flop then takes its neighbour's new value on the same edge, and every
chain skips bits (delays of 769 to 783 cycles measured for chains of 785 and
786 on the clock-tree database). The check therefore simulates a copy of the cell models in its
build folder with 100 ps from clock to Q on every sequential cell.

The bad input is a netlist written from the same database with the scan input
of the 101st flip-flop of chain 3 taken from the scan input of the 100th, so
that chain is one shorter than its report says.

3. Four-state reset simulation
==============================

The RTL runs in Icarus from an unknown state, with the kit's clock gate model
and the SRAM models. rst_n is asserted before the first edge, held for the
specification's minimum of 2 cycles and released. After 1,800 cycles, which
cover the initialization pass and three periods, the block is reset again for
2 cycles in mid-traffic and runs 600 more. Receive samples arrive every 18
cycles, reference samples are offered whenever ref_ready allows, every 40th
reference word reads the ID register, and mon_ready is low for 40 cycles.

The reset synchronizer has no reset of its own, so the logic is unknown until
its second edge with rst_n low (interface specification, section 6.1). At
every falling edge from that edge on, ref_ready, out_valid, mon_valid and
scan_out must not be unknown, out_i and out_q must be known while out_valid is
high, and mon_data while mon_valid is high. The run fails too if no sample,
no monitor word or no ready cycle is seen, or if an assertion of the RTL
fires from that edge on. Before it, the memory wrappers' collision assertions
see unknown enables, and they are not counted.

The bad input is tests/cases/checks/xcheck_init_count_unreset.patch, applied
to a copy of the RTL in the build folder. It removes the reset of the
initialization counter, so the pass never ends and ref_ready stays unknown.

4. Clock gating and clearing in the testbench runs
==================================================

The operand loads of the lanes, the entries of the lanes' queues and the
clock of ec_step change no output, so the top-level testbench cannot see
them, and the sign-off command's mutants of their enables survive. The block
specification, section 2.6 and Table 3a, gives the cycles in which each of
them is loaded. tb/ec_gating.sv checks them. It is bound into estuary_ec and
watches the enables of the clock gates u_gate_operand_a and u_gate_operand_b
of both lanes, u_gate_entry of the eight entries of u_queue0 and u_queue1,
and u_gate_step. It finds the periods from the synchronized reset and rx_valid
alone, by the rules of the specification, with every owed period start kept. In every cycle from cycle 2 after the reset's
release it compares each enable with the cycles of Table 3a, counted from
the start of the current period and of the one before, and flags a load in
any other cycle and a missing load. It also counts the loads from cycle 89 of
each period to cycle 88 of the next (none before period 0) against the
table's counts.

The checker also watches the pins of u_echo.u_macro. From the end of the
initialization pass on, a write to words 0 to 31, the estimate half, must
fall in one of the engine's 32 odd cycles of the period from Y_FIRST_CYCLE to
Y_DONE_CYCLE of the reference model (419 to 481), and each of those cycles
must write y_{p+1}[m] with bitrev6 of the output position equal to 32 + m,
into the half of its parity (block specification, Tables 5 and 6). The queue
arrivals are derived from the same model constant, because lane 1's last word
is pushed as bin 63 in its arrival cycle and y_{p+1}[0] is written 12 cycles
later, so both follow a change of the lanes' latency. The script reads the
two constants from model/ec_model.py and passes them to every run, and the
checker fails without them.

Where Table 3a has a row for the head registers of the queues (the line
starts with "queue head"), the script builds the checker with HEAD_REGISTERS,
and the enables of u_gate_head of u_queue0 and u_queue1 are compared in
every cycle and counted per period as well. The checker follows the engine
through one period, taking bin k from lane k mod 2 in natural order, one a
cycle from cycle 196 while the bin is ready. A head register must load when a
word arrives at an empty queue and is not taken at once, and when a pop
leaves a word behind, held or arriving. Each run's verdict says whether the
head registers were checked.

A second checker, tb/ec_clearing.sv, is bound into estuary_ec in the same
build and watches the write pins of all ten macros. The clearing of u_ring and
of the lower half of u_err reaches no port, so the testbench cannot see it.
From the fall of the synchronized reset to the end of the initialization pass,
every write is compared with the block specification, Table 7a. In each cycle of the
pass a macro must write zero to the word of that cycle with every bit enabled,
and before the pass only the clearing write of word 0 may appear. After the
pass the checker fails on a write to u_echo, u_err or u_state that enables all
64 bits, which only the clearing does. It also holds u_ring to one write of
each reference sample accepted at the port, in the next cycle and with that
sample. It prints CLEARING PASS with the passes completed and the samples
written, and it fails a run in which no pass completes or no sample reaches
u_ring.

A third checker, tb/ec_reset_ports.sv, fails every rising edge at which
out_valid, ref_ready or mon_valid is high while the synchronized reset is low,
and prints RESET PASS with the resets and edges it saw.

The script builds tb/ec_tb.sv with the three checkers and the RTL in Verilator
and runs every run of design.json. A run passes when its last verdict is BENCH
PASS and the checkers print GATING PASS, CLEARING PASS and RESET PASS with no
GATING FAIL, CLEARING FAIL or RESET FAIL. The binding is not part of the sign-off testbench, which may
not reach inside the design.

The bad inputs are copies of the RTL with a power-only fault written in:
lane 0 loads operand B in every cycle
(tests/cases/checks/gating_operand_b_always.patch), lane 0's update-busy
flag ignores its active flag, so ec_step stays clocked until lane 0's next
filter pass (tests/cases/checks/gating_step_lane0_active.patch), and the
clock gate of entry 7 of lane 0's queue is enabled in every cycle
(tests/cases/checks/gating_queue_entry7_always.patch), the surviving mutant
of the sign-off run on commit 0851293. A fourth copy writes every estimate
word one cycle late, in the even cycles, with its own index and data
(tests/cases/checks/gating_estimate_write_late.patch). The testbench alone
passes the first three. It fails the fourth only in the intervals run, where
the first sample of block 16 reads y_16[0] before the late write.

The target clearing-bad runs the script on two copies of the RTL, each with a
mutant of the clearing that survived the sign-off mutants group. In the first,
ec_frame loses the reset of ring_clearing
(tests/cases/checks/clearing_ring_unreset.patch). In the second, the clearing
of u_err writes bit 9 as one (clearing_error_bit9.patch). Each copy must fail
with its message, and every failed run must still end with BENCH PASS, which
shows that the testbench alone passes the fault. The RTL's own assertion that
ring_clearing follows the initialization count stops every run of the first
copy at the release of the reset, before any verdict, so the target builds the
copies without the RTL's assertions (RTL_ASSERTIONS=off, which gives Verilator
--no-assert). No bad input covers the lanes' memories, which the checker
compares in the same way one cycle later.

The target monitor-repeat-bad checks a check of the testbench itself. An
accepted monitor word that equals the word accepted before it fails the run
unless the model holds the same two words in a row, at the places where the
compare put them, and no reset came between. Its bad input
(tests/cases/checks/monitor_valid_held.patch) loads mon_valid only while a
word waits, the case of design review finding BC-7. The target runs
tools/checks/gating.sh on that copy and passes when the runs stalls and
mon_reset print the repeat. The testbench fails on that fault without the
check as well, through the exact compare and the loose compare's placement
of frame words. The check names the fault directly and covers the case that
the loose compare cannot see, a read response sent twice where the model
holds an equal response later.

The target ring-timing-bad shows that two cycles of the interface
specification are reached by the testbench, the underrun flag after a ring
read and an ALIGN against the reads in flight (sections 3.3 and 3.4). Its
bad inputs are copies of ec_frame whose underrun flag is set one cycle late
(tests/cases/checks/ring_underrun_late.patch), whose ALIGN empties the ring
for the read in the cycle after it instead of two cycles after it
(ring_align_early.patch), and whose read two cycles after an ALIGN still
finds the ring as it was (ring_align_late.patch). The first must fail the
reset run, whose STATUS reads fall in the cycle before and in the cycle of
the first ring read after each reset, and the other two the packets run,
which takes an ALIGN in cycle 32 of period 7. Each fails only that run.

The target loop-edge runs tools/checks/gating.sh on the case loop_edge
alone, which the model writes with the other cases but design.json does not
run. Block 3 ends at intervals of 4 cycles in the cycle before y_4[0] is
written, the earliest that the interface specification allows, and the run
goes on through frame 3, whose header 1 reports the loop of block 1. Its
bad input (tests/cases/checks/loop_parity_time.patch, make loop-edge-bad)
is a copy of ec_seq that measures the loop from the time kept for the
block's parity, which block 3 has replaced by then (block specification,
section 11.4).

The target period-cases runs the script on the seven cases of the block
specification, Table 13a, which design.json does not run: owed_start,
owed_stream, loop_wrap, loop_fast, loop_burst, owed_limit and reset_edges. Their streams
leave the receive timing rule or pass the loop limit, and the testbench
compares every word except the values that the model marks as open. Its bad
inputs (make period-cases-bad) are copies of the RTL in which one change to
the sequencer or the reset is taken back. seq_one_owed_start.patch keeps an
owed period start in one bit, and must fail owed_start and owed_stream.
seq_loop_parity_copy.patch keeps 16-bit loop times by block parity, copied at
the start of the measuring period, and must fail loop_wrap, loop_fast and
loop_burst. reset_assert_asynchronous.patch clears the synchronizer and the
port registers as soon as rst_n falls, and must fail reset_edges with an
output that changes between clock edges. reset_ready_unmasked.patch drives
ref_ready from its register alone, and must fail reset_edges in the bound
checker of the handshakes.

The target fill-proof covers the other survivor, a bit of the engine's fill
counter, which raises the engine's valid from push 57 after reset instead of
73 (block specification, section 2.1). tests/formal/ec_fill_hidden.sh proves
with abc pdr, for every input sequence of ec_seq and with the engine's valid
held high, that the sequencer takes no result in the cycle after one of the
first 73 pushes after reset. Four helper properties, proved with it, tie the
sequencer's push index to the pushes counted since reset. Without them abc
pdr took 736 s on the changed RTL, whose spectrum strobes are registered
from the push index. The clock gate cell is modelled as open, because
every register that feeds the sequencer's result windows is clocked by clk
itself. Its bad input (tests/cases/checks/fill_engine_latency_57.patch) is a
sequencer that counts the engine latency as 57 pushes.

The target step-proof compares ec_step with tests/formal/ec_step_reference.sv,
the module as it was before its stage 3 was shortened (block specification,
section 11.5). tests/formal/ec_step_stage3.sh proves by k-induction of four
steps, with SymbiYosys on smtbmc and z3, that both give the same out_valid
in every cycle from reset and the same px_new, pe_new, ratio and shift from
the third clock edge on, for every input sequence with resets at any time.
The data registers have no reset, so no earlier cycle can agree. Helper
properties tie each register of the new stage 2 to the reference's, and the
identical stage 1 registers of both copies are merged after flattening.
The clock gate cell is modelled as open, so both shift registers load in
every cycle and the proof covers the shift of every cycle. A further
property holds valid_1, the gate's enable, equal in both copies. Its bad
input (tests/cases/checks/step_saturation_sign.patch) is an ec_step whose
saturation test of PX reads the bit below the sign of the difference.

5. Utilization
==============

Utilization is the standard-cell area (placed cells, buffers and tie cells,
without fill) over the core area less the macro area, as the block
specification, section 8.1, defines it. The script reads both outlines and
reports die width, height and area, core area, macro area with and without a
halo of HALO_UM, cell area and utilization. The targets are 45% for ec_full
and 55% for ec_cut, each within UTILIZATION_TOLERANCE (5 points). Unplaced
cells fail the check.

The bad inputs are a target of 30% for ec_full and a database that does not
exist.

6. Pin proof
============

flow/tcl/check_pins.tcl compares the pins of the two outlines. Every west, east
and south pin must keep its layer and box, and the north pins must keep their
layer and their order along the edge. The flow's check-pins target runs it on
the 3_pins databases and rebuilds them when their inputs change. The pins
target runs the same script, unchanged, on the newest databases as they are.

The bad inputs are copies of ec_cut's 3_pins database, one with rx_i[3] moved
0.84 um along the west edge, and one with mon_data[4] and mon_data[5]
exchanged.

With FULL_LEF and CUT_LEF set, the script also reads the LEF abstracts of both
outlines. Each abstract's signal pins must equal the pins of its own database
(layer and box, counted from the die's lower left corner), its size must be
the die's, and the two abstracts are held to the same rule as the databases.
make handoff-pins runs it on the final databases and the abstracts that make
handoff wrote from them. Its bad inputs (make lef-pins-bad) are copies of the
abstracts in which tests/cases/checks/lef_move_rx_i3.awk moves rx_i[3] up by
0.84 um. Moved in ec_cut's abstract alone, the pin must fail the comparison
of the outlines. Moved alike in both, it passes that comparison and must fail
the comparison with the database.

flow/check_abstract.py holds each abstract against its outline's GDS when make
handoff writes it. Every shape of Metal1 to Metal5 and TopMetal1 in the GDS
must lie under a pin or an obstruction of its layer, every pin must lie on
metal, no signal pin may lie wholly under an obstruction, VDD and VSS must be
TopMetal1 pins alone, and neither the GDS nor the abstract may hold a shape
on TopMetal2. Its bad input (make abstract-bad) is ec_cut's abstract without
its Metal4 obstructions (tests/cases/checks/lef_drop_metal4_obs.awk).

7. Clock report
===============

flow/tcl/check_clocks.tcl reads one corner in each OpenROAD session, because
several corners in one session mix their latencies. make clock-report runs it
at the slow and fast corners in each mode (constraints/func.sdc and
constraints/shift.sdc), with clocks propagated and parasitics estimated from
placement unless a SPEF is given. The latency of a pin is the mean of its
early and late arrival of the rising edge. The report gives:

- latency and skew of every register
- latency, skew and largest distance from their mean of the port registers,
  which an input port reaches through logic or which reach an output port
  through logic (clk, rst_n, scan_en and scan_mode left out)
- the advance of every SRAM clock pin over the median register latency
- the slew at every pin of the clock tree, from the clk port through buffers
  and gates to the register and macro clock pins

No SDC of the project sets set_max_transition -clock_path, so every pin is held
to its Liberty max_transition (the pin's own value, else the library's
default), and the report says so. An SDC that sets a clock-path limit takes
over where it is tighter. Latency, skew and advance are reported only. Hold at
the macro inputs and port skew are judged by the sign-off command.

The bad input is a limit of 100 ps on every clock tree pin (CLOCK_SLEW_LIMIT_NS).

make handoff-clocks runs the same script on the final databases in func mode
at the slow, typical and fast corners, with the extraction that make handoff
writes for each corner and with the constraints of the timing models (SDC,
the sign-off SDC without set_driving_cell), so that every latency counts from
the clk pin.

8. Targets outside the sign-off command
=======================================

Table 2 gives each target of the statement of work and the check that
measures it. The locked limits hold the clocks, port budgets, drivers, loads,
routing layers, IR drop and the four testbench figures.

Table 2. Targets and their checks

======================================  ==============================================
Target                                  Measured by
======================================  ==============================================
period, uncertainty, OCV, both modes    sign-off timing (sdc, slack)
hold at the fast corner                 sign-off timing (slack)
port budgets, drivers and loads         sign-off timing (sdc, clocks)
signals on Metal1 to Metal5             sign-off routing (top_layer)
TopMetal2 free for the chip             sign-off routing (top_supply_layer), targets
grid on Metal5 and TopMetal1            targets
static IR drop of 3% per rail           sign-off ir
latency, spread, loop and throughput    sign-off goals (testbench figures)
one netlist for both outlines           sign-off equiv, both against one netlist
rectangle at about 45% utilization      utilization
cut outline, top 12% of the height      targets
cut outline at about 55%                utilization
W, E and S pins fixed, N pins in order  pins
ten memories of the specified kinds     targets
every macro inside the cut outline      targets
full scan in 8 chains                   scan-sim, placement check in CI
clock gating throughout                 targets (test enables, share reported)
reset at its minimum length             xcheck, testbench reset run, period-cases
macro clock advance of about 0.8 ns     clock-report (reported)
======================================  ==============================================

The targets check reads both outlines. The cut die must share the full die's
width and lower edge and lose at least CUT_FRACTION (12%) of the full die's
height, in the fewest whole rows that do so, so a cut die taller than 88% of
the full one fails. Each outline must hold five
RM_IHPSG13_2P_256x32_c2_bm_bist, two RM_IHPSG13_1P_256x32_c2_bm_bist and three
RM_IHPSG13_1P_64x64_c2_bm_bist under the same instance names, and every macro
must lie inside its own outline's die. In the cut outline this keeps the
macros out of the strip that the next stepping's decoder takes. The
specification places no macro, and the two outlines have lane bands of
different heights, so the rows above the south macro row stand at different
heights in the two. VDD and VSS must have straps on Metal5 and TopMetal1 and
no wire on TopMetal2. Every clock gate's test enable must come from scan_mode
through buffers only, and the share of registers behind a gate is reported.

Three targets are not judged by any check. The size of about 34,000 cells is
an estimate, and only its ceiling of 1.5 times the locked 68,000 is judged.
"Clock gating throughout" and "about 0.8 ns" of macro clock advance give no
bound, so their figures are reported without a verdict.

The bad inputs of the targets check are ec_full standing in for ec_cut, and
copies of ec_cut with its top edge raised by one row (3.78 um, the outline of
44 rows cut that the flow drew before), with u_lane1.u_wgt_i moved up 37.8 um
across the top edge, with u_err removed, with one clock gate's test enable
taken from scan_en, and with VDD's TopMetal1 straps removed.

9. Results
==========

Table 3 gives the latest result of each check. The layout checks ran on run
R28's routed ec_full (final.odb) and on run R31's routed ec_cut (final.odb),
both of the same netlist. The clock report estimates the wires from
placement.

Table 3. Results on the current databases

==============  ======  ============================================================  =========
Target          Result  Figures                                                       Time
==============  ======  ============================================================  =========
scan-sim        PASS    R28's ec_full and R31's ec_cut (final netlists), 8 chains     110 s
                        each of 1,118 to 1,120, all exact
xcheck          PASS    132 samples, 113 monitor words, ref_ready high in 590 cycles  6 s
gating          PASS    12 runs, 355 periods counted, 11,250 estimate writes, 16      20 s
                        clearing passes, 11,773 reference samples written to
                        u_ring, RTL of commit 9c2554a
loop-edge       PASS    6 periods counted, 192 estimate writes, LOOP_CYCLES 1,077     12 s
                        in header 1 of frame 3, RTL of commit d30dc68
fill-proof      PASS    proved by abc pdr with four helper properties, commit         7 s
                        634c679 (the bare property took 736 s)
step-proof      PASS    k-induction of 4 steps on smtbmc with z3, 30 assertions,      83 s
                        RTL of commit 9baf59e
utilization     FAIL    ec_full 53.2% (R28, routed), ec_cut 63.1% (R31, routed)       3 s
pins            PASS    69 west, 33 east, 20 south pins fixed, 34 north in order      2 s
clock-report    PASS    R28's ec_full, worst clock slew margin at an SRAM clock pin   63 s
                        (0.047 ns against 0.595 ns slow, 0.020 against 0.380 fast)
targets         PASS    12.23% of the height removed (45 rows), 10 macros inside      3 s
                        each outline, 90 gates with 7,870 of 8,951 registers
                        behind them (final databases of R28 and R31)
==============  ======  ============================================================  =========

Table 4 gives the clock report's figures on R28's routed ec_full, whose wires
it estimates from placement. The port registers lie up to 0.352 ns from
their mean latency at the slow corner.

Table 4. Clock figures of R28's ec_full, func mode (ns)

======  ===============  ==============  ==============  ===================
Corner  Register median  Register skew   Port skew       Macro advance
======  ===============  ==============  ==============  ===================
slow    3.918            0.875           0.601           0.708 to 0.813
fast    1.795            0.423           0.296           0.237 to 0.467
======  ===============  ==============  ==============  ===================

Each bad input gave its expected failure. Table 5 gives the message that each
one produced.

Table 5. Bad inputs

===================  =====================================  ==================================================
Target               Bad input                              Failure
===================  =====================================  ==================================================
scan-sim-bad         chain 3 skips its 100th flip-flop      chain 3 measured 785 for 786, 146 bits wrong
xcheck-bad           initialization counter without reset   2,527 unknown values, ref_ready unknown from cycle 3
gating-bad           lane 0 loads operand B every cycle     lane 0 operand B loaded in idle cycle 131 of
                                                            period 0, in every run, each with BENCH PASS
gating-bad           lane 0's update-busy ignores active    ec_step clocked in idle cycle 89 of period 1, in
                                                            every run, each with BENCH PASS
gating-bad           entry 7 of lane 0's queue enabled      lane 0 queue entry 7 loaded in idle cycle 2 before
                     in every cycle                         period 0, in every run, each with BENCH PASS
gating-bad           estimate words written one cycle       u_echo estimate word 0 written in cycle 420 of
                     late                                   period 0, in every run, with BENCH PASS except
                                                            intervals (out word 526)
monitor-repeat-bad   mon_valid loaded only while a word     monitor word 2 repeats word 1 (60000000), in
                     waits                                  every run, stalls and mon_reset included
clearing-bad         ring_clearing without its reset        u_ring word 0 not cleared in cycle 2 after reset
                                                            release, 256 errors a pass, in every run, each
                                                            with BENCH PASS
clearing-bad         u_err cleared with bit 9 set           u_err clearing write to word 0 while the reset
                                                            is held, data not zero, 74 errors in a run of
                                                            one pass, in every run, each with BENCH PASS
ring-timing-bad      underrun flag one cycle late           reset run only, monitor word 544 expected
                                                            c0080002, got c0080000
ring-timing-bad      ALIGN empties the ring for the read    packets run only, out word 269 expected
                     one cycle early                        fe39 0135, got fc67 013c
ring-timing-bad      ALIGN reaches the reads one cycle      packets run only, out word 269 expected
                     late                                   fe39 0135, got fd5d ff04
loop-edge-bad        loop measured from the time of the     monitor word 199 expected 60000435, got
                     block's parity                         6000003f
period-cases-bad     one owed start kept in one bit         owed_start monitor word 269 expected 40040003
                                                            (header 0 of block 4), and owed_stream ends
                                                            132 words short
period-cases-bad     16-bit loop times by block parity,     loop_wrap monitor word 88 expected c00d07ff,
                     copied at the period start             got c00d06af (1,711), loop_fast LOOP_CYCLES
                                                            555 for 1,077, loop_burst 487 for 1,511
period-cases-bad     synchronizer and port registers        reset_edges out_valid changed between clock
                     cleared as rst_n falls                 edges in cycle R, with the out word changed
period-cases-bad     ref_ready without the synchronized     reset_edges ref_ready high at a rising edge
                     reset                                  while the synchronized reset is low
fill-proof-bad       engine latency counted as 57           the main assertion fails after 2 s of abc pdr
step-proof-bad       saturation test of PX reads the bit    the basecase fails at step 3, ratio differs from
                     below the sign                         the reference's, after 55 s
utilization-bad      ec_full target of 30%                  ec_full utilization 44.2% not within 5 points
utilization-bad      missing database                       missing file
pins-bad             rx_i[3] moved 0.84 um                  rx_i[3] moves
pins-bad             mon_data[4] and [5] exchanged          north pins change order
clock-report-bad     clock slew limit of 100 ps             over the limit at 528 pins slow, 269 fast
targets-bad          ec_full as ec_cut                      the cut outline loses 0.00 um
targets-bad          ec_cut's top edge raised by a row      the cut outline loses 166.32 um of height, less
                                                            than 12% (166.92 um)
targets-bad          u_lane1.u_wgt_i moved up 37.8 um       macro u_lane1.u_wgt_i.u_macro (1092.42 to
                                                            1229.39 um in y) is not inside the die
targets-bad          u_err removed                          ec_cut has 2 RM_IHPSG13_1P_64x64_c2_bm_bist
targets-bad          a gate enabled from scan_en            test enable does not come from scan_mode
targets-bad          VDD without TopMetal1 straps           no straps on both Metal5 and TopMetal1
signoff-verdict-bad  ec_cut's report open                   ec_cut: OPEN, not signed off
lef-pins-bad         rx_i[3] moved 0.84 um in ec_cut's      abstracts: rx_i[3] moves
                     abstract
lef-pins-bad         rx_i[3] moved alike in both            ec_full: rx_i[3] in the LEF is not where the
                     abstracts                              layout puts it
abstract-bad         ec_cut's abstract without Metal4       Metal4: 46918 routed shapes outside the
                     obstructions                           abstract's pins and obstructions
===================  =====================================  ==================================================

The last three rows ran on the final databases of runs R12 (ec_full) and R14
(ec_cut) and the abstracts that make handoff wrote from them, where
handoff-pins and the abstract check pass.

The targets row and the rows of targets-bad were run again on the floorplan
databases (5_pdn.odb) of both outlines with 45 rows cut, whose netlist
holds 8,934 flip-flops, and the targets check passed on ec_cut's placement
(6_place.odb) as well. On the floorplan databases the earlier check failed,
on the cut of 45 rows (12.23% against 12% to the nearest row) and on the
eight macros above the south row, which stand at other heights in the two
outlines.

The rows of gating and clearing-bad are of the RTL of commit 9c2554a, and
those of fill-proof and the other bad inputs of gating of the changed RTL of
the block specification, section 11. The rows of step-proof are of the RTL
of commit 9baf59e. The other rows are of the databases named above.

The checks have not run on a routed database, on extracted parasitics or on
the flow's own clock-tree stage, none of which exists yet.
