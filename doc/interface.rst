==================================
estuary-ec interface specification
==================================

1. Ports
========

The block has one clock, an active-low reset, a receive input and a reference
stream on the west edge, the cancelled output on the east edge, the monitor
stream on the north edge, and scan on the south edge. Every output is driven
from a flip-flop, and out_valid, ref_ready and mon_valid through a gate with
the synchronized reset (section 6.2). Samples and register data are two's
complement where signed.

A signal is said to be high in cycle t when it is high at the rising edge of
clk that ends cycle t, and a transfer in cycle t happens at that edge. Data
outputs are not specified, and can be unknown in simulation, while their valid
is low. Port timing budgets are given in the estuary-ec integration notes,
section 4. Tables 1 to 4 list the ports by edge.

Table 1. West edge

============  =====  =====  ====================================================
Port          Dir    Width  Function
============  =====  =====  ====================================================
rx_valid      in     1      receive sample present, one every 18 cycles, no ready
rx_i          in     16     receive sample, I
rx_q          in     16     receive sample, Q
ref_valid     in     1      reference word offered
ref_ready     out    1      block accepts a reference word (section 3.3)
ref_type      in     2      word type (Table 5)
ref_i         in     16     sample I, or register address in bits 7:0
ref_q         in     16     sample Q, or register write data
============  =====  =====  ====================================================

Table 2. East edge

============  =====  =====  ====================================================
Port          Dir    Width  Function
============  =====  =====  ====================================================
out_valid     out    1      cancelled sample present
out_i         out    16     cancelled sample, I
out_q         out    16     cancelled sample, Q
============  =====  =====  ====================================================

Table 3. North edge

============  =====  =====  ====================================================
Port          Dir    Width  Function
============  =====  =====  ====================================================
mon_valid     out    1      monitor word offered
mon_ready     in     1      consumer accepts the monitor word
mon_data      out    32     monitor word (section 5)
============  =====  =====  ====================================================

Table 4. South edge

============  =====  =====  ====================================================
Port          Dir    Width  Function
============  =====  =====  ====================================================
clk           in     1      clock, 7.233 ns in func, 20 ns in shift
rst_n         in     1      reset, active low, synchronized inside (section 6)
scan_en       in     1      scan shift enable, 0 in func
scan_mode     in     1      scan mode, 0 in func
scan_in       in     8      scan chain inputs, not used in func
scan_out      out    8      scan chain outputs, no function in func
============  =====  =====  ====================================================

2. Receive and cancelled samples
================================

A receive sample is taken in every cycle in which rx_valid is high, from cycle
2 after the release of rst_n (section 6). There is no ready. A sample taken in
cycle t leaves with out_valid high in cycle t + 4, exactly, for every sample.
out_valid is high only in such cycles.

For receive sample n in block b = n div 32, position m = n mod 32, the output
is out = sat16(rx − y_b[m]) on I and Q separately. The estimate y_b and the
arithmetic are defined in the block specification, section 3.

Samples are expected one every 18 cycles. Each interval between two receive
samples other than 18 cycles sets STATUS.rx_interval and increments
RX_INTERVAL_COUNT. Samples taken during the initialization pass are measured,
and the first sample after a reset is not. Intervals of 4 cycles or more are
handled exactly, in latency and in the count. Intervals below 4 cycles are not
allowed.

A block period begins with receive sample 32p but never sooner than 576 cycles
after the previous one, so the processing of a block is never shortened. A
period whose first sample is taken sooner begins exactly 576 cycles after the
previous one. Up to 255 such starts can be owed at once. The estimate y_b is
complete at cycle 483 of period b − 1. The cancelled samples follow the block
specification while the first sample of every block b is taken in cycle 499 of
period b − 1 or later, 16 cycles after its estimate is complete, and the last
sample of block b − 1 in cycle 420 or later. The estimate of a sample is read
from memory just after the previous sample is taken, and y_b[0] is written in
cycle 421. At 18-cycle intervals it is taken in cycle 576, 77 cycles later than
needed, and each block of 17-cycle intervals uses 32 cycles of that margin.
Outside this rule the latency, the counts, ref_ready and every monitor word
except its ratio and step fields stay exact. The cancelled values and those
fields are not specified from then until the next reset. If the receive stream
stops, the period in progress completes and the next one waits for its first
sample.

3. Reference stream
===================

3.1 Words
---------

The reference stream is one valid/ready stream. A word transfers in each cycle
in which ref_valid and ref_ready are both high, and the cycle of the transfer
is the cycle in which the word is accepted. The modulator holds a word and its
type unchanged from the cycle in which it raises ref_valid until the word
transfers. Words are processed in stream order. Table 5 gives the word types.

Table 5. Reference word types

========  =================  ================================================
ref_type  Word               Fields
========  =================  ================================================
0         reference sample   ref_i, ref_q
1         register write     ref_i[7:0] address, ref_q[15:0] data
2         register read      ref_i[7:0] address, ref_q ignored
3         reserved           dropped, sets STATUS.reserved, increments
                             RESERVED_COUNT
========  =================  ================================================

ref_ready is one registered signal for all word types and never depends on
ref_valid, ref_type or mon_ready. It is high when the block is out of reset,
the initialization pass has ended, no ALIGN write was accepted in the two
cycles before, and the ring has a free word (section 3.3). A register access
therefore waits behind a full ring like a sample.

3.2 Sample numbering
--------------------

Reference sample n pairs with receive sample n. The echo window of receive
sample n covers reference samples n − B − 255 to n − B, where B is the bulk
delay. After reset the first reference sample accepted is number 0, and later
samples count up by one. A write to ALIGN renumbers the stream (section 3.4).

3.3 Ring, ready and underrun
----------------------------

The ring holds reference samples by number, in word n mod 256. Two numbers
describe it. head is the number that the next accepted sample will get, and
base is the number of the first sample accepted since the last reset or ALIGN.
Reset and ALIGN empty the ring (base = head). The ring holds numbers
max(base, head − 256) to head − 1. A sample accepted in cycle t is written to
the ring in cycle t + 1.

Free-word rule. Out of reset and after the initialization pass, ref_ready is
high in cycle t + 1 if and only if head < 32p − B + 256. Here head counts a
sample accepted in cycle t, and p and B are the current period and its bulk
delay after cycle t. A period that starts in cycle t counts, with the B that it
applies (section 4.2), and p and B are 0 before period 0 begins. The comparison
is on signed numbers. Apart from this rule, ref_ready is low in the two cycles
after an accepted ALIGN write (section 3.4).

Reads. The forward transform of period p reads sample 32p − B + i in cycle
i + 2 of the period, for i = 0 to 63, with the B that the period applied at its
start. A read in cycle x returns the sample only if its number is not negative,
not below base, not below head − 256, and the sample was accepted in cycle
x − 5 or earlier. head and base are taken as they stand in cycle x, which
counts every sample accepted up to cycle x − 1 and an ALIGN accepted up to
cycle x − 2. Any other read returns zero and sets STATUS.underrun
(section 4.3). Note that a transform that reaches back before the first sample
after reset or ALIGN sets STATUS.underrun. This is expected at start-up, and
software clears STATUS once both streams run.

Lead window. Sample 32p − B + i must be accepted by cycle i − 3 of period p,
five cycles before its read. The tightest case is the last sample of a
transform (i = 63), which must be accepted by cycle 60, and receive sample
32p + 3 is taken in cycle 54. At 18-cycle intervals a modulator that offers
sample n before receive sample n − 60 + B is taken, and holds samples back
while ref_ready is low, therefore never causes an underrun. The free-word rule
caps the lead from above by holding ref_ready low.

3.4 ALIGN
---------

A write of value L to ALIGN, accepted in cycle t, restores the pairing of the
two streams. R is the number of receive samples numbered before cycle t, so a
receive sample taken in cycle t itself gets number R. The next reference
sample accepted gets number N = R + L, and later samples count up from N.
ref_ready is low in cycles t + 1 and t + 2, so that sample is accepted in cycle
t + 3 at the earliest. From cycle t + 2, head = base = N, so the ring is empty
for every read from cycle t + 2 on. Those reads return zero and set
STATUS.underrun until the samples from N on become readable (section 3.3). The
write also requests an adaptation reset (section 4.2). Software writes ALIGN
after any reset and after any break of either stream.

4. Registers
============

4.1 Register map
----------------

Registers are 16 bits wide. Unused bits read 0 and writes to them are ignored.
Reads of addresses not in Table 6 return 0, and writes to read-only or unlisted
addresses are ignored. A read returns the value stored in the register, which
may differ from the copy in use by the canceller (section 4.2).

Table 6. Registers

=====  =================  ======  ======  ==============================================
Addr   Name               Access  Reset   Bits
=====  =================  ======  ======  ==============================================
0x00   CTRL               rw      0       [0] freeze, a level.
                                          [1] adapt_reset, a write of 1 requests an
                                          adaptation reset, reads 0
0x01   STEP_MIN           rw      2       [4:0] smallest step shift
0x02   STEP_MAX           rw      20      [4:0] largest step shift, wins over STEP_MIN
0x03   REG_FLOOR          rw      0x0010  [15:0] regularization floor in power units
0x04   BULK_DELAY         rw      0       [8:0] B, 0 to 256, larger values stored
                                          as 256
0x05   ALIGN              w       none    [8:0] lead L (section 3.4), reads 0
0x08   STATUS             r, w1c  0       sticky flags, cleared by writing 1.
                                          [0] rx_interval, [1] underrun,
                                          [2] reserved, [3] read_dropped,
                                          [4] mon_dropped
0x09   RX_INTERVAL_COUNT  r       0       [15:0] saturating count
0x0A   RESERVED_COUNT     r       0       [15:0] saturating count
0x0B   READ_DROP_COUNT    r       0       [15:0] saturating count
0x0C   BLOCK_INDEX        r       0       [15:0] b of the last update pass for
                                          E_b that started
0x0D   LOOP_CYCLES        r       0       [10:0] last measured loop time
0x0F   ID                 r       0xEC02  [15:8] 0xEC, [7:0] LANES
=====  =================  ======  ======  ==============================================

The step shift, floor and the powers they act on are defined in the block
specification, section 3.5. BLOCK_INDEX becomes b at cycle 389 of period b + 1.
The update pass of period 0 has no block and leaves BLOCK_INDEX at 0.
LOOP_CYCLES counts the cycles from the cycle in which the last sample of block
b is taken to the cycle in which the last word of y_{b+3} is written, which is
cycle 483 of period b + 2. It is measured from period 2 on and saturates at
2047. The workload run at 18-cycle intervals measures 1,077 cycles, and the
limit is 1,152. The limit holds at 18-cycle intervals. A block whose samples
come faster ends earlier in its period, and its loop time is longer by as
much, because the rest of the loop keeps the period's fixed cycles.

4.2 Write timing
----------------

A write accepted in cycle t is stored in the register from cycle t + 2. A read
accepted in cycle t returns the value that the register holds in cycle t + 1,
so a read returns every write accepted before it in the stream. The canceller
takes the values at the points given in Table 7, with cycles counted in the
period.

Table 7. When written values take effect

=========================  ==========================================================
Register                   Takes effect
=========================  ==========================================================
STEP_MIN, STEP_MAX,        copied into the pass settings in cycle 389 of every
REG_FLOOR, CTRL.freeze     period, for the update pass that starts at cycle 388,
                           and used by both lanes for the whole pass. A write
                           accepted in cycle 387 or earlier applies to that pass,
                           a later one to the next pass.
CTRL.adapt_reset           held as a request and copied in cycle 389 in the same
                           way. The pass writes zero to every weight.
BULK_DELAY                 applied at cycle 0 of the first period that starts in
                           cycle t + 1 or later, for a write accepted in cycle t.
                           A change of B requests an adaptation reset, carried out
                           by the pass that starts at cycle 388 of that period.
ALIGN                      ring emptied and renumbered from cycle t + 2, ref_ready
                           low in cycles t + 1 and t + 2 (section 3.4), and an
                           adaptation reset requested as by CTRL.adapt_reset.
STATUS                     flags cleared from cycle t + 2.
=========================  ==========================================================

An adaptation reset overrides freeze for one pass. Every weight of that pass
is written as zero, and if freeze is still set, the following passes keep the
zeros. Several requests before one copy are carried out by one pass. The
powers, ratios and monitor frames go on under freeze and under reset.

4.3 Status and counters
-----------------------

The STATUS flags are sticky, and each is set by the events of Table 8, which
also gives when the read-only registers change. An event is visible from the
cycle given in the table, and a read accepted one cycle earlier returns it. A
flag whose event becomes visible in the cycle in which a clear of it takes
effect stays set. The counters saturate at 65535, and a write to STATUS does
not clear them.

Table 8. Status events and read-only registers

===============================  ==============================  ====================
Event                            Registers                       Visible from
===============================  ==============================  ====================
receive interval other than 18,  STATUS.rx_interval,             t + 2
sample taken in cycle t          RX_INTERVAL_COUNT
reserved word accepted in        STATUS.reserved,                t + 2
cycle t                          RESERVED_COUNT
dropped read accepted in         STATUS.read_dropped,            t + 2
cycle t                          READ_DROP_COUNT
frame word dropped in            STATUS.mon_dropped              q + 2
cycle q
ring read without its sample     STATUS.underrun                 x + 1
in cycle x (cycle i + 2 of a
period)
update pass of period p ≥ 1      BLOCK_INDEX = p − 1             cycle 389 of
                                                                 period p
last estimate word of period     LOOP_CYCLES                     cycle 484 of
p ≥ 2                                                            period p
===============================  ==============================  ====================

4.4 Reads
---------

A read is answered on the monitor stream with a read response (section 5.4),
which carries the register's value in the cycle after the read is accepted.
At most one read is answered at a time. A read accepted in cycle t is answered
if the response to the previous answered read has transferred on the monitor
stream in cycle t or earlier. Otherwise it is dropped, sets
STATUS.read_dropped and increments READ_DROP_COUNT. ref_ready never waits for
the monitor.

5. Monitor stream
=================

5.1 Handshake
-------------

The monitor stream is a valid/ready stream. A word transfers in each cycle in
which mon_valid and mon_ready are both high. Once mon_valid is high, mon_data
holds until the word transfers, except that a reset withdraws it
(section 6.2). The canceller never waits for mon_ready.

5.2 Word formats
----------------

Bits 31:30 of every word give its type, so a consumer can resynchronize after
any lost word. Type 00 is never sent. Table 9 gives the formats.

Table 9. Monitor words

=============  ====================================================================
Word           Bits
=============  ====================================================================
header 0       [31:30] 01, [29] 0, [28:16] block index b[12:0],
               [15:0] STATUS in cycle 388, with a clear accepted in cycle 387
               already applied, also to a flag whose event becomes visible in
               cycle 388
header 1       [31:30] 01, [29] 1, [28:16] frame words dropped since the previous
               header 1 entered the FIFO, saturating at 8191, [15:11] 0,
               [10:0] LOOP_CYCLES in cycle 389
ratio          [31:30] 10, [29:24] b[5:0], [23:18] bin k, [17:13] 0,
               [12:8] step shift s_k, [7:0] ratio_k, signed
read response  [31:30] 11, [29:24] 0, [23:16] address, [15:0] data
=============  ====================================================================

5.3 Frames
----------

One frame is sent for every block b. It is queued during the update pass for
E_b in period b + 1. It holds header 0, header 1 and then 64 ratio words in
the order of the update pass, which alternates lane 0's and lane 1's bins,
bitrev6(i) and bitrev6(32 + i) for i = 0 to 31. Header 1 of frame b carries
the loop time of block b − 2, which is 0 in frames 0 and 1 after a reset.
Table 10 gives the cycles in which the words are queued.

Table 10. Frame words of block b, in cycles of period b + 1

=========================  ============================================
Word                       Queued in cycle
=========================  ============================================
header 0                   388
header 1                   389
ratio word j, j = 0 to 63  404 + 4j, the last in cycle 656 (cycle 80 of
                           period b + 2)
=========================  ============================================

A frame word queued in cycle q enters a 4-word FIFO unless the FIFO holds 4
words during cycle q. A word that leaves the FIFO in cycle q does not make room
for it. Frame words are never held back. A frame word that meets a full FIFO
is dropped, sets STATUS.mon_dropped and is counted in the next header 1 that
enters the FIFO. A dropped header 1 is itself counted in the next one. The low
6 block bits in every ratio word let a consumer assign ratio words to their
frame across a loss of fewer than 64 blocks.

At the end of every cycle in which the port is empty or its word transfers,
the output register takes the word in the response slot if there is one, and
otherwise the oldest word of the FIFO. A frame word queued in cycle q can
therefore be on the port from cycle q + 2.

5.4 Read responses
------------------

The response to a read accepted in cycle t waits in its own one-word slot from
cycle t + 2 until the output register takes it, so it can be on the port from
cycle t + 3. It is never dropped. When the response slot and the FIFO both hold
a word, the output register takes the response first. A response therefore
leaves directly after the word already on the port, if any, ahead of the frame
words in the FIFO.

6. Reset and initialization
===========================

6.1 Sequence
------------

rst_n is sampled by a two-stage synchronizer at every rising edge of clk, so
both its fall and its rise reach the logic at the second edge after the pin
changes. With rst_n low from cycle R, the synchronized reset is low from cycle
R + 2, and every register with a reset clears as it falls, except the port
registers, which clear at the next edge (section 6.2). Cycle 0 is the first
cycle in which rst_n is high again, and the synchronized reset is released in
cycle 2. If rst_n changes within the setup and hold window of an edge, the
first stage can take it one edge later, and every cycle of this section moves
by one.

rst_n must be low at two consecutive rising edges of a running clk (2 cycles),
so that the first stage takes it at one of them even when the fall misses the
first. One edge with the synchronized reset low clears every register with a
reset, the port registers included. The
synchronizer has no reset of its own, so the clock must run while rst_n is
low. After power-up with rst_n low, the block and its ports are unknown until
the second rising edge of clk.

The initialization pass runs in cycles 2 to 257 and writes zero to every word
of every memory (the lanes' memories one cycle later, in cycles 3 to 258). All
registers take their reset values. Receive samples are taken from cycle 2.
Those taken in cycles 2 to 257 pass through with an estimate of zero
(out = rx) and belong to no block. The first receive sample taken in cycle 258
or later is number 0. ref_ready is first high in cycle 259, and the first
reference sample accepted is number 0. In scan_mode the synchronizer is
bypassed and rst_n acts on the flip-flops and on the three handshake outputs
directly.

6.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. In cycles R
and R + 1 the block runs on, and from cycle R + 2 to cycle 1 it is in reset.
out_valid, ref_ready and mon_valid are low in every cycle in which the
synchronized reset is low. The data outputs out_i, out_q and mon_data clear at
the edge that ends cycle R + 2, and like every output they change only at a
rising edge of clk. Table 11 gives what each port does.

Table 11. Ports around a reset, rst_n low from cycle R, cycle 0 the first with rst_n high

==============  ========================  =========================  ========================
Port            Cycles R and R + 1        Cycle R + 2 to cycle 1     Cycles 2 to 258
==============  ========================  =========================  ========================
rx_valid        taken, the sample never   ignored                    taken, leaves 4 cycles
                leaves                                               later with estimate 0
                                                                     (from cycle 258 as
                                                                     sample 0)
out_valid       high for the samples of   low                        high 4 cycles after each
                cycles R − 4 and R − 3                               sample
out_i, out_q    as out_valid              zero from cycle R + 3      each cancelled sample
ref_ready       as before the reset       low                        low, first high in cycle
                                                                     259
ref_valid       a word accepted is lost   ignored, the word stays    ignored
                                          offered
mon_valid       as before the reset, a    low, a word on the port    low
                word can transfer         is withdrawn
mon_data        as before the reset       zero from cycle R + 3      zero
mon_ready       as before the reset       ignored                    ignored
scan_out        low in the RTL, the last  as before                  as before
                flip-flop of its chain
                in the netlist
==============  ========================  =========================  ========================

6.3 Reset of the block alone
----------------------------

The block has one clock domain, so rst_n is a reset of the block alone while
the modulator, the equalizer and the monitor consumer keep running. When rst_n
goes low in cycle R, transfers go on as usual through cycle R + 1. The receive
sample taken in cycle R − 3 is the last to leave, in cycle R + 1, and those
taken in cycles R − 2 to R + 1 never leave. A monitor word on the port in cycle
R + 1 transfers if mon_ready is high, and a word still on the port in cycle
R + 2 is withdrawn. The rest of the frame and every read response that has not
transferred by cycle R + 1 are discarded, so a read accepted in cycle R − 2 is
the last that can be answered. Reference words accepted in cycles R and R + 1
are lost, and a word offered from cycle R + 2 on stays with the modulator
until ref_ready is high again in cycle 259. All registers return to their
reset values, so software must write the configuration again. After the
initialization pass both streams restart their numbering at 0, which pairs
them correctly only by chance, so software must write ALIGN before relying on
the output.

7. Requests that meet
=====================

Table 12 gives the outcome wherever two requests can meet on one register,
memory or port.

Table 12. Outcomes of requests that meet

========================================  ==============================================
Requests                                  Outcome
========================================  ==============================================
configuration write and update pass       writes accepted by cycle 387 apply to the pass
                                          that starts at 388, later writes to the next
                                          pass
BULK_DELAY write and period start         a write accepted in the cycle before a period
                                          starts applies to that period, the transform
                                          in progress keeps its B
adaptation reset or change of B           the next pass writes zero to every weight,
during freeze                             then freeze holds the zeros
adaptation reset and change of B          one pass writes zero
before the same copy in cycle 389
ALIGN accepted in cycle t and a           a read in cycle t + 1 or earlier is not
transform in progress                     affected, reads from cycle t + 2 on find the
                                          ring empty, return zero and set underrun
ring read without its sample in cycle x   a read accepted in cycle x returns the flag
and a read of STATUS                      set, one accepted in cycle x − 1 does not
ALIGN accepted in cycle t and the next    ref_ready low in cycles t + 1 and t + 2
reference word
write then read of one register           the read returns the written value
STATUS flag set and its clear             the flag stays set
visible in the same cycle
counter increment and a read of the       a read accepted in cycle t shows the count of
counter                                   cycle t + 1, with every event visible by then
read response and monitor frame words     the response slot goes first
second read behind a held response        dropped and counted, ref_ready not lowered
frame word and a full FIFO                the word is dropped and counted, a word
                                          leaving the FIFO in the same cycle makes no
                                          room
sample path and engine at u_echo          the engine keeps its fixed cycles, the sample
                                          path takes the free ones, and neither waits
                                          for receive intervals of 4 cycles or more
ring write and ring read of one word      the read is dropped and returns zero with
in one cycle                              underrun, since its sample is never in range,
                                          and at B = 256 the free-word rule keeps the
                                          write off every word that a read needs
reset and any transfer                    transfers go on through cycle R + 1, what
                                          they carried into the block is lost, and
                                          none takes place from cycle R + 2
========================================  ==============================================

8. Scan
=======

In func, scan_en and scan_mode must be held low, scan_in is not used, and
scan_out carries no function. The shift mode has scan_mode high and scan_en
high while shifting, and shifts the 8 chains from scan_in[c] to scan_out[c]
on clk at up to 50 MHz.
In scan_mode every clock gate is open and rst_n acts on the flip-flops
directly, so rst_n must be held high during shift.

The chains exist in the netlist only. In the RTL, shift leaves every register
undefined, and its assertions hold in func only.
