==============================
estuary-ec block specification
==============================

1. Design
=========

The estuary-ec block removes the modem's own transmit echo from the receive
samples before they reach the equalizer. The modem transmits and receives on
one frequency, so the echo from its feeder and antenna arrives with the far-end
signal and must be estimated from the transmit reference and subtracted.

The canceller is an overlap-save partitioned-block adaptive filter in the
frequency domain. It works on blocks of 32 samples with 64-point transforms.
Eight partitions of 32 taps cover 256 taps (33.3 us at 7.68 Msps) behind a
coarse bulk delay B of 0 to 256 samples. The block runs at 138.24 MHz
(7.233 ns), which is 18 cycles per sample, and processes one block every 576
cycles. It is built flat in IHP SG13G2 from 55,201 logic cells at the first
synthesis and ten SRAM macros, and it is delivered in two outlines from one
synthesized netlist.

1.1 Operation
-------------

Receive samples enter at the west edge, one every 18 cycles, and leave at the
east edge exactly 4 cycles later with the echo estimate subtracted. The
estimate of every sample has been computed in an earlier period and waits in
memory, so the sample path never waits for the filter.

Reference samples from the modulator enter on a valid/ready stream at the west
edge and are written to a 256-word ring, which provides the bulk delay. In each
period the one transform engine reads 64 reference samples from the ring and
transforms them (X). It then transforms the error of the previous block, which
is 32 zeros followed by that block's 32 cancelled samples (E). Two lanes
multiply each bin's eight newest reference spectra by the bin's weights and sum
them (filter pass), and the engine transforms the sum back to the time domain
to give the echo estimate of the next block (y). The lanes then correct every
weight by the product of the error spectrum and the conjugate reference
spectrum, scaled by a per-bin step (update pass). The step control smooths the
reference and residual power of each bin and sets the bin's step from their
ratio. The ratios leave once a block on the monitor stream at the north edge.

The reference stream also carries register writes and reads. Read responses
leave on the monitor stream. Ports, registers and stream formats are given in
the estuary-ec interface specification.

1.2 Units
---------

Data flows from west to east. Table 1 lists the modules, one per file.

Table 1. Modules

================================  ==========================================================
Module                            Function
================================  ==========================================================
estuary_ec                        top, memory wrappers, clock gates, reset synchronizer
ec_frame                          ring write and read, framing, error subtraction,
                                  sample path to the east edge
ec_fft                            radix-2^2 single-path delay-feedback engine, 64 points,
                                  three transforms a block
ec_lane                           complex multiply-accumulate lane, bins k with
                                  k mod LANES equal to its index, filter and update passes
ec_queue                          8-word queue of one lane's finished Y bins, in the
                                  center band beside the engine
ec_step                           per-bin power smoothing, ratio, step and regularization
ec_seq                            packet decoder, registers, block sequencer,
                                  initialization pass, monitor stream
ec_cmul                           pipelined complex multiplier, kept as a level of hierarchy
                                  for equivalence checking
ec_sram_1p_256x32,                SRAM wrappers with the read capture flip-flops
ec_sram_2p_256x32,
ec_sram_1p_64x64
ec_clock_gate                     wrapper of sg13g2_slgcp_1
ec_reset_sync                     two-stage reset synchronizer with scan bypass
================================  ==========================================================

LANES is 2. The RTL elaborates with LANES = 1, but the schedule, the ten
macros and the floorplan are built for two lanes, so only LANES = 2 works
(section 7). Every cycle number below is for LANES = 2.

2. Block schedule
=================

2.1 Periods
-----------

Receive samples are numbered from 0, starting with the first sample taken after
the initialization pass. Block b holds receive samples 32b to 32b + 31. Period
p begins (its cycle 0) in the cycle in which receive sample 32p is taken, but
never sooner than 576 cycles after period p − 1 began. A period whose first
sample is taken sooner begins exactly 576 cycles after the previous one, and
ec_seq keeps every start owed in this way in a count of up to 255. Every period
runs the same schedule from its own cycle 0.

In period p the engine transforms X_{p+1} and E_{p−1}, the lanes filter for
y_{p+1}, and the lanes update the weights from E_{p−1}. X_b denotes the
reference spectrum whose newest 32 samples align with receive block b, E_b the
error spectrum of block b, and y_b the echo estimate of block b. The filter
pass of period p uses the weights left by the update for E_{p−2}, whose last
weight writes fall at cycle 81 (lane 0) and 93 (lane 1) of period p.

Table 2 gives the schedule of period p. It holds for every period, because no
unit ever waits for another (section 4.4).

Table 2. Schedule of period p

==============  ====================================  =========================  =========================
Cycles          Engine                                Lane 0                     Lane 1
==============  ====================================  =========================  =========================
0 to 93                                               update for E_{p−2}         update for E_{p−2}
                                                      ends, last history read    ends, last history read
                                                      68, last weight write 81   80, last weight write 93
2 to 65         ring reads for X_{p+1}, read i in
                cycle i + 2
4 to 67         X_{p+1} in, pushes 0 to 63
68 to 131       E_{p−1} in, pushes 64 to 127,
                32 zeros then e_{p−1} from u_echo
78 to 141       X_{p+1} out to the histories,         history writes 79 to 110   history writes 111 to 142
                lane 0's bins 78 to 109,
                lane 1's bins 110 to 141
132 to 195      zero flush, pushes 128 to 191         filter for y_{p+1}         filter for y_{p+1}
                                                      from 132                   from 143
142 to 205      E_{p−1} out to u_err
196 to 409      Y_{p+1} in, pushes 192 to 255,        filter ends at 387,        filter ends at 398,
                natural bin order, paced by the       update for E_{p−1}         update for E_{p−1}
                lanes                                 from 388                   from 400
410 to 537      zero flush, pushes 256 to 383,
                y_{p+1} out to u_echo 421 to 483
==============  ====================================  =========================  =========================

The engine's registers move only when a word is pushed. The output at storage
position i of a transform whose first input was push t0 comes out with push
t0 + 73 + i and is written in the cycle after that push. The engine counts its
pushes in groups of 64 from reset, so every transform starts on a multiple of
64 pushes, and every period pushes six whole groups (384 pushes): X, E, a zero
flush, Y, and two zero flushes. The engine marks a result valid in the cycle
after every push from push 73 after reset on (push 0 being the first), when the
first transform's first output comes out. The sequencer takes results only with
pushes t0 + 73 to t0 + 136 of its own X, E and Y, and never with the first 73
pushes after reset, so the valid of those pushes reaches no port. Pushes 0 to
191 fall one a cycle from cycle 4 (push n in cycle n + 4). The last nine
outputs of E come out with the first pushes of Y. The Y pushes follow the
lanes, and the final flushes run one a cycle from the push after the last Y
bin.

Every word between a lane's band and the center band passes one register at
each end (section 6.4). A spectrum word therefore reaches its history one
cycle after it leaves the engine, and a lane's request reaches u_err, u_state
or ec_step one cycle after it leaves the lane.

2.2 Lane passes
---------------

Each lane has one complex product, which serves both passes because their
accesses never overlap. A pass gives each bin a slot of 8 cycles, one per
partition, and covers the lane's 32 bins in 256 cycles. Every lane access is
decoded one cycle ahead and issued from a register. The pass starts come from
registers in ec_seq and are registered again on arrival in the lane, so
ec_seq issues them 3 cycles before the first access (cycles 129 and 140 for
the filter passes, 385 and 397 for the update passes).

The filter pass visits the lane's bins in natural order (lane 0 k = 0, 2, 4
and so on, lane 1 k = 1, 3, 5 and so on), with 8 history and 8 weight reads a
bin. Lane 0 reads in cycles 132 to 387 and lane 1 in cycles 143 to 398, after
the last history write of lane 1 in cycle 142. The product takes four
pipeline stages and the accumulation one more. The rounded sum is registered
before its saturation, and the saturated word leaves the lane from a register,
so lane 0's bin k = 2s reaches its queue in the center band in cycle 150 + 8s
and lane 1's bin k = 2s + 1 in cycle 161 + 8s. Each
lane has its own queue of 8 words (ec_queue), which can give up a word in the
cycle in which it arrives. The engine takes Y_k in natural order from push
192, one push a cycle from cycle 196 while bins are ready. From bin 13 on,
lane 1 paces the pushes, and bin 63 is pushed in cycle 409. The queues never
hold more than 11 words together, 6 of them in lane 0's queue and 5 in lane
1's. A queue gives a word only while it holds one, so it cannot underflow,
and the fixed cycles of the passes bound its fill, so it cannot overflow. An
assertion checks both in every run.

The update pass visits the lane's bins in the order in which the engine writes
them. The engine puts out bin k at storage position i = bitrev6(k), and bins
with i below 32 belong to lane 0. Slot s of lane l is therefore bin
bitrev6(32l + s), for s = 0 to 31. Lane 0's slot s begins at cycle
388 + 8s and lane 1's at 400 + 8s. Table 2a gives the accesses of one slot in
cycles after its beginning. A request that the lane issues at offset n reaches
its shared memory or ec_step at n + 1, and read data captured at the memory
at m reaches the lane at m + 1.

Table 2a. Update slot, offsets from the beginning of the slot

=======================================  =================  =================
Access                                   Issued by lane     At memory or unit
=======================================  =================  =================
u_state read, PX, PE and upper half      0                  1
u_err read, E and upper half             1                  2
history reads, X_{p−1} to X_{p−6}        2, 4, 5, 6, 7, 8   same
ec_step request, X_{p−1} and E           4                  5
move of X_{p−6} to an upper half         6                  7
power write to u_state                   7                  8
step shift s_k, ec_step output register                     8
step shift s_k in the lane's register    10 to 17
operands into the product                5 to 12            same
weight reads, partitions 0, 5, 1 to 4,   10 to 17           same
the u_state and the u_err spectrum
weight writes                            14 to 21           same
=======================================  =================  =================

The lane's shift register loads s_k at the end of offset 9 and holds it while
the bin's eight products are shifted, at offsets 10 to 17, as each product
leaves the fourth stage of the multiplier. ec_step loads its shift register
only with a valid result, so s_k stays there from offset 8 until the other
lane's result replaces it 4 cycles later. The shifted product is registered
and clamped in the next cycle. Its weight is read in the cycle of the shift,
and the two are added in two halves, below and above bit 14, in the two
cycles after the clamp. The history is read for
X_{p−1} at offset 2, X_{p−6} at 4 and X_{p−2} to X_{p−5} at 5 to 8, so X_{p−1} is in the history's read register for the step
request at 4 and X_{p−6} for the move at 6. The upper halves of u_state and
u_err enter the product last, at offsets 11 and 12, from the lane's read
registers, which hold them for 8 cycles. Every weight is written 4 cycles
after its read. Accesses at offsets 8 to 21 of a bin fall in the next slots.
Lane 0 therefore reads its history until cycle 68 of the next period and
writes its last weight at cycle 81, and lane 1 at cycles 80 and 93. The engine
writes lane 0's history from cycle 79 and lane 1's from cycle 111, so each
bin's retiring spectrum has left the history before the next forward
transform overwrites it (section 4.2). Lane 1 starts 12 cycles after lane 0,
not one slot of 8, so that the two lanes' accesses to u_err, u_state and
ec_step fall 4 cycles apart (section 4.4).

2.3 Sample path
---------------

The sample path has four registers: the input register at the west edge,
subtraction of the estimate with saturation, a pipeline register that crosses
toward the east, and the output register at the east edge. A receive sample
taken in cycle t leaves in cycle t + 4.

The estimate of the next sample is read from u_echo as soon as a sample is
taken, and the error of that sample is written to u_echo after the read. The
engine uses u_echo only in fixed cycles, at most every other cycle (section
4.3), and the sample path takes the free cycles, so both of its accesses are
done by cycle t + 4. The sample path therefore never waits, and neither does
the engine. Receive intervals of 4 cycles or more are handled exactly. A
shorter interval would need the next estimate before its read returns, and an
assertion in ec_frame fails on it. Pipeline stages needed elsewhere are taken
from the loop (section 2.5), never from this path.

2.4 Throughput
--------------

A block of 32 samples at 18 cycles a sample takes 32 × 18 = 576 cycles, which
is the period. The engine is pushed 384 times a period, from cycle 4 to 537.
Each lane forms 32 × 8 × 2 = 512 products a period, one a cycle, and its
history takes 32 further writes. The estimate y_{p+1} is complete at cycle 483,
93 cycles before its block begins at 18-cycle intervals. The sustained rate is
one cancelled sample every 18 cycles, which the workload run measures
(section 10).

2.5 Loop
--------

Weights updated from the error of block b must be in use for the estimate of
block b + 3, and this loop must close within 1,152 cycles after the last sample
of block b. Table 3 follows it for b = p − 1, in cycles of period p.

Table 3. Loop from block p − 1 to the estimate y_{p+2}

=======================================================  ====================
Event                                                    Cycle of period p
=======================================================  ====================
last sample of block p − 1 taken                         −18
E_{p−1} complete in u_err                                205
update pass for E_{p−1}, last weight write (lane 1)      669 (93 of p + 1)
filter passes for y_{p+2}                                708 to 974
last Y bin of y_{p+2} pushed                             985 (409 of p + 1)
last word of y_{p+2} written to u_echo                   1,059 (483 of p + 1)
=======================================================  ====================

The loop takes 1,059 + 18 = 1,077 cycles against the 1,152 allowed, which
leaves 75 cycles. These cycles already include the pipeline stages that timing
needs: four in each lane's complex product, two in each of the engine's
twiddle multipliers, three in the step control, the registered rounding of the
estimate word, the registered decode of every lane access, and the registers
at both ends of every crossing between a lane's band and the center band
(section 6.4). Against the schedule of runs R10 to R14 (1,072 cycles), the
crossings and the third product stage add 3 cycles to the last Y push: 1 for
the history writes, which move lane 1's filter pass from 142 to 143, 1 for the
product and 1 for the estimate word's crossing. The fourth product stage and
the rounding register of section 11.2 add one cycle each. The crossings of the
update pass, the third stage of the step control and the stages of the weight
update lie inside the update slots and move no filter pass. The loop time is
measured in every period and reported in the register LOOP_CYCLES and in each
monitor header, and the testbench holds it to 1,152 in every run. The limit
holds at 18-cycle intervals: a block whose samples come faster ends earlier in
its period, and its measured loop is longer by as much, while every event
after its last sample keeps its cycle. The workload run measures it (section
10).

2.6 Operand loads, queue entries and the step clock
---------------------------------------------------

The operand registers of each lane's complex product, the entries of the
lanes' queues and the registers of ec_step sit behind clock gates that open
only for work. These cycles change power and no output, so they are
specified here and checked by an assertion bound into the design
(section 10). A register is loaded in a cycle when its gate's enable is high
in that cycle.

Operand B of a lane holds the reference spectrum, conjugated in the update
pass. It is loaded once for every product, 256 times in each pass. In the
filter pass each load falls two cycles after the lane's weight and history
reads (section 4.1), so lane 0 loads in cycles 134 to 389 and lane 1 in 145
to 400. In the update pass the loads fall at offsets 5 to 12 of every slot
(Table 2a), in cycles 393 to 648 for lane 0 and 405 to 660 for lane 1, the
last of them at cycles 72 and 84 of the next period.

Operand A holds the weight in the filter pass, where it is loaded with
operand B. In the update pass it holds the error bin, which serves the eight
products of its bin, and it is loaded once a slot at offset 5, in cycles
393 + 8s (lane 0) and 405 + 8s (lane 1). That is 256 + 32 = 288 loads a
period.

Each lane's queue writes word s of the filter pass to entry s mod 8 in the
cycle in which the word arrives (section 2.2), lane 0 in cycle 150 + 8s and
lane 1 in cycle 161 + 8s. Entry e is therefore loaded 4 times a period, with
words e, e + 8, e + 16 and e + 24. The word is written even when the engine
takes it from the arrival register in the same cycle. The head register of
a queue (section 11.3) is loaded when a word arrives at an empty queue and
is not taken at once, and when the engine takes a word while another waits
in its entry. That is 32 loads a period in lane 0's queue and 7 in lane 1's,
because from bin 13 on the engine takes every word of lane 1 in the cycle
in which it arrives.

ec_step is clocked while either lane's update-busy flag is high in the center
band, in cycles 389 to 664 (section 6.4), which is 276 cycles a period. The
last of them is cycle 88 of the next period, although lane 1's last step
result leaves in cycle 656, because each flag stays high to cycle 262 of its
lane's pass.

Table 3a gives these cycles for period p, with s = 0 to 31. A cycle beyond
575 falls in the next period. In every other cycle the register is not
loaded or clocked. The counts are taken from cycle 89 of period p to
cycle 88 of period p + 1. In a period longer than 576 cycles, the cycles of
a pass keep their distance from the start of the period in which the pass
began, and the cycles between its end and the next period are idle. The
rule holds outside reset and from cycle 2 after its release, because the
gates in front of flip-flops with reset stay open while the reset is
asserted (section 5). No register of Table 3a is loaded before period 0.

Table 3a. Loaded and clocked cycles of period p

=============  ==========================  ==========================  ==========
Register       Lane 0                      Lane 1                      Per period
=============  ==========================  ==========================  ==========
operand B      134 to 389, 393 to 648      145 to 400, 405 to 660      512 loads
operand A      134 to 389, 393 + 8s        145 to 400, 405 + 8s        288 loads
queue entry e  150 + 8s with s mod 8 = e   161 + 8s with s mod 8 = e   4 loads
queue head     150 + 8s for s = 0 and 8    161, and 197 to 205 odd     32 and 6
               to 31, 196 to 208 even                                  loads
ec_step        389 to 664                  the same gate as lane 0     276 cycles
=============  ==========================  ==========================  ==========

Cycles 85 to 133 are idle for the operand registers and the queue entries
and heads of both lanes, between lane 1's last update operand load (84) and
the first filter operand load (lane 0, cycle 134). ec_step is idle from
cycle 89 to 388.

3. Arithmetic
=============

The canceller is bit exact. The reference model and the RTL follow this section
and must agree on every output word.

3.1 Notation
------------

sat16(v) clamps v to −32768 to 32767 and sat24(v) to −2^23 to 2^23 − 1. The
operator >>> is an arithmetic shift to the right (floor division by a power of
two). rnd(v, s) = (v + 2^(s−1)) >>> s for s above 0, and rnd(v, 0) = v, which
rounds half up. bitrev6(i) reverses the six bits of i. msb(v) is the index of
the leading one of v, and msb(0) = 0. clamp(v, lo, hi) = min(max(v, lo), hi).
Complex values are written a + jb. Sample and spectrum words hold I in bits
31:16 and Q in bits 15:0.

3.2 Transforms
--------------

The forward transform F is a 64-point radix-2^2 decimation in frequency. Its
input x[0..63] is in natural order and is held in an array v in storage order,
v[n] = x[n]. Three stages follow, s = 0, 1 and 2, with group lengths L of 64,
16 and 4. At each stage the array is split into groups of L consecutive
elements in storage order, and each group is processed as follows, with n
counted within the group:

#. BF2I. For n = 0 to L/2 − 1, with a = v[n] and b = v[n + L/2], set
   v[n] = a + b and v[n + L/2] = a − b.
#. BF2II, upper half. For n = 0 to L/4 − 1, with a = v[n] and
   b = v[n + L/4], set v[n] = a + b and v[n + L/4] = a − b.
#. BF2II, lower half. For n = 0 to L/4 − 1, with a = v[L/2 + n],
   b = v[L/2 + n + L/4] and t = −jb = b_im − j b_re, set v[L/2 + n] = a + t
   and v[L/2 + n + L/4] = a − t.
#. Rounding. Every component c becomes (c + 1) >>> 1.
#. Twiddle, after stages 0 and 1 only. The element at group offset
   q × L/4 + n, for q = 0 to 3 and n = 0 to L/4 − 1, is multiplied by
   W_L^(n × e(q)), with e(0) = 0, e(1) = 2, e(2) = 1 and e(3) = 3.

W_L^r equals W_64^m with m = r × 64 / L. The coefficients are
C[m] = floor(16384 cos(2πm/64) + 0.5) and S[m] = floor(16384 sin(2πm/64) + 0.5),
both 16-bit signed, and W_64^m = C[m] − jS[m]. The product of a + jb with it is
rnd(aC + bS, 14) + j rnd(bC − aS, 14). An exponent of 0 passes the element
unchanged, which is also what the formula gives.

After stage 2, storage position i holds bin k = bitrev6(i). The output is
produced in storage order i = 0 to 63, so the bins leave in bit-reversed order,
and every component is passed through sat16. F(x)[k] is close to DFT(x)[k] / 8.
Every value of v stays within 21 bits signed. Each is a linear function of the
input plus the error of the earlier roundings, which is below 19, so no
magnitude exceeds 667,016. That bound falls before the rounding of stage 2,
where a full-scale input whose I and Q components follow the signs of the
cosine and sine of bin 5 reaches 667,000. A model with unbounded integers
gives identical results.

The inverse G uses the same engine with swapped components,
G(Y) = swap(F(swap(Y))) with swap(a + jb) = b + ja, applied to every input
word and every output word. Its input is in natural bin order and its output
position i holds time index n = bitrev6(i). G(Y)[n] is close to 8 × IDFT(Y)[n].

3.3 Spectra and output
----------------------

The reference spectrum is X_b = F(r[32b − 32 − B .. 32b + 31 − B]), where r[m]
is reference sample number m, read as zero where the ring cannot supply it
(interface specification, section 3.3), and B is the bulk delay in use in the
period that reads them. The error spectrum is E_b = F(32 zeros, e[32b ..
32b + 31]). Every spectrum is zero before period 0.

For receive sample n = 32b + m with m = 0 to 31, the cancelled sample is
e[n] = sat16(d[n] − y_b[m]), on I and Q separately, where d is the receive
sample. The same value leaves on the east edge and is stored as the error.
y_0 is zero, because the initialization pass clears u_echo.

3.4 Filter pass
---------------

Period p computes y_{p+1}. For every bin k the lane forms the exact complex sum
acc = W_0,k X_{p+1},k + W_1,k X_p,k + ... + W_7,k X_{p−6},k and rounds it to
Y_k = sat16(rnd(acc_re, 21)) + j sat16(rnd(acc_im, 21)). W is the weight
state after the update pass for E_{p−2}. The engine forms v = G(Y), and
y_{p+1}[m] = v[32 + m] for m = 0 to 31, because overlap-save keeps the second
half of the inverse.

3.5 Step control and update pass
--------------------------------

The update pass that starts at cycle 388 of period p uses E_{p−1}. Every bin k
is processed in the order of section 2.2, in these steps:

#. Powers. sx = Xr^2 + Xi^2 of X_{p−1},k and se = Er^2 + Ei^2 of E_{p−1},k,
   both 32-bit unsigned. ux = min(sx >> 12, 65535) and
   ue = min(se >> 12, 65535). The 16-bit unsigned states are updated exactly,
   PX_k = PX_k + ((ux − PX_k) >>> 3) and PE_k = PE_k + ((ue − PE_k) >>> 3).
#. Ratio. ratio_k = msb(PE_k) − msb(PX_k) with the updated states, a signed
   value from −15 to 15.
#. Step. D_k = max(PX_k, REG_FLOOR) and
   s_k = clamp(msb(D_k) − 5 + max(ratio_k, 0), STEP_MIN, STEP_MAX),
   which lies in 0 to 31. When STEP_MIN is above STEP_MAX, STEP_MAX wins.
#. Weights. For every partition j = 0 to 7, with X = X_{p−1−j},k and
   E = E_{p−1},k, the exact product of conj(X) and E is
   Pr = Xr Er + Xi Ei and Pi = Xr Ei − Xi Er. The weight becomes
   W_j,k = sat24(W_j,k,re + rnd(Pr, s_k)) + j sat24(W_j,k,im + rnd(Pi, s_k)).

When the pass settings hold an adaptation reset, every weight of the pass is
written as zero instead. When they hold freeze and no reset, the weights are
not written. The powers, ratios and the moves of retiring spectra go on in both
cases. The step is a power of two, so the update needs no second product. The
monitor frame of block p − 1 carries ratio_k and s_k of this pass.

4. Memories
===========

4.1 Macros
----------

Table 4 lists the ten macros. Each wrapper captures the read data in a scan
flip-flop at the macro's pins with no logic in between, so a read presented in
cycle c gives its data in cycle c + 2. A_DLY and B_DLY are tied to 1 and the
BIST inputs to 0.

Table 4. Macros

========================  ================================  =====================================
Instance                  Macro                             Contents
========================  ================================  =====================================
u_ring                    RM_IHPSG13_2P_256x32_c2_bm_bist   reference samples, 256 deep
u_lane0.u_hist,           RM_IHPSG13_1P_256x32_c2_bm_bist   the eight newest reference spectra
u_lane1.u_hist                                              of the lane's 32 bins
u_lane0.u_wgt_i,          RM_IHPSG13_2P_256x32_c2_bm_bist   weights, 24-bit I and Q in separate
u_lane0.u_wgt_q,                                            words, read on port A and written
u_lane1.u_wgt_i,                                            on port B
u_lane1.u_wgt_q
u_echo                    RM_IHPSG13_1P_64x64_c2_bm_bist    echo estimate y and error e in the
                                                            time domain
u_err                     RM_IHPSG13_1P_64x64_c2_bm_bist    error spectrum E and one retiring
                                                            reference spectrum
u_state                   RM_IHPSG13_1P_64x64_c2_bm_bist    smoothed powers and the other
                                                            retiring reference spectrum
========================  ================================  =====================================

The macro instance inside every wrapper is u_macro, so flat names take the form
u_lane1.u_wgt_q.u_macro.

4.2 Memory map
--------------

X_b is used by the filter passes for y_b to y_{b+7} and by the updates for E_b
to E_{b+7}, so ten spectra are live in period p (X_{p−8} to X_{p+1}) while a
history holds eight. The history keeps the eight newest, which the filter pass
reads. The update pass of period p reads X_{p−7} and X_{p−8} from the upper
halves of u_err and u_state, and after it has read X_{p−8} it writes X_{p−6}
from the history into that same half. Spectra of even blocks retire into u_err
and those of odd blocks into u_state. Table 5 gives the layout of every word.
Lane l holds the bins k with k mod 2 = l, so k div 2 numbers a bin within its
lane.

Table 5. Memory map

=====================  ==========================  =========  ==============================================
Instance               Address                     Bits       Content
=====================  ==========================  =========  ==============================================
u_ring                 n mod 256                   31:0       reference sample n
u_lane*.u_hist         32 × (b mod 8) + k div 2    31:0       X_b of bin k
u_lane*.u_wgt_i        32j + k div 2               23:0       real part of W_j of bin k, bits 31:24 zero
u_lane*.u_wgt_q        32j + k div 2               23:0       imaginary part, bits 31:24 zero
u_echo                 m = 0 to 31                 31:0       y_b[m] for even b
                                                   63:32      y_b[m] for odd b
u_echo                 32 + 16 × (b mod 2)         31:0       e[32b + m] for even m
                       + m div 2                   63:32      e[32b + m] for odd m
u_err                  k = 0 to 63                 31:0       E_b of bin k
                                                   63:32      retiring X_c of bin k, c even
u_state                k = 0 to 63                 31:16      PX of bin k
                                                   15:0       PE of bin k
                                                   63:32      retiring X_c of bin k, c odd
=====================  ==========================  =========  ==============================================

Each 32-bit sample or spectrum word holds I in its upper and Q in its lower 16
bits. The estimate words of u_echo double-buffer the blocks by parity. Block p
reads estimate half p mod 2 while period p writes y_{p+1} into the other half.
The errors of a block fill 16 words, two samples a word, and blocks of the
other parity use the other 16, so block p writes its errors while the engine
reads e_{p−1}.

4.3 Access plan
---------------

Table 6 gives, for each macro, which unit uses which port in which cycles of
period p, with s = 0 to 31 the slot of an update pass. The initialization pass,
which clears all ten macros (section 5), is not repeated in the table.

Table 6. Access plan

==============  =====  ======================  ===================================================
Instance        Port   Unit                    Cycles and accesses
==============  =====  ======================  ===================================================
u_ring          B      ec_frame                one write for each accepted reference sample,
                                               in the cycle after it is accepted
u_ring          A      ec_frame for ec_fft     2 to 65, sample 32p − B + i read in cycle i + 2
u_lane0.u_hist  A      ec_lane                 to 68, update for E_{p−2}
                       ec_fft via ec_lane      79 to 110, 32 writes of X_{p+1}
                       ec_lane                 132 to 387, filter, 8 reads a bin
                       ec_lane                 from 390, update for E_{p−1}, 6 reads a bin, in
                                               cycles 390 + 8s and 392 + 8s to 396 + 8s
u_lane1.u_hist  A      ec_lane                 as lane 0, with update reads to 80, writes
                                               111 to 142, filter 143 to 398, update from 402
u_lane*.u_wgt   A      ec_lane                 filter reads 132 to 387 (lane 1: 143 to 398),
                                               update reads 398 to 77 of p + 1
                                               (410 to 89), 8 a bin
u_lane*.u_wgt   B      ec_lane                 update writes 4 cycles after the read of the
                                               same word, 402 to 81 of p + 1 (414 to 93),
                                               none under freeze
u_echo          A      ec_frame, sample path   for a sample taken in cycle t, the estimate read
                                               for the next sample and then the error write, in
                                               the first free cycles from t + 1, both by t + 4
                       ec_fft via ec_frame     16 reads of e_{p−1}, two samples each, in the
                                               even cycles 98 to 128
                       ec_fft via ec_frame     32 writes of y_{p+1} in the odd cycles
                                               421 to 483
u_err           A      ec_fft                  64 writes of E_{p−1} into bits 31:0, 142 to 205
                       ec_lane                 reads, lane 0 390 + 8s, lane 1 402 + 8s
                       ec_lane                 moves into bits 63:32 in even periods,
                                               lane 0 395 + 8s, lane 1 407 + 8s
u_state         A      ec_lane                 reads, lane 0 389 + 8s, lane 1 401 + 8s
                       ec_step via ec_lane     power writes into bits 31:0,
                                               lane 0 396 + 8s, lane 1 408 + 8s
                       ec_lane                 moves into bits 63:32 in odd periods,
                                               lane 0 395 + 8s, lane 1 407 + 8s
==============  =====  ======================  ===================================================

The cycles of u_err and u_state are those in which the request reaches the
macro, one cycle after the lane issues it. The update pass reads 6 history
words a bin (X_{p−1} to X_{p−6}) and takes X_{p−7} and X_{p−8} from the upper
halves of u_err and u_state. The read of X_{p−6} also serves the move into the
retiring half. The filter pass reads all eight spectra it needs (X_{p+1} to
X_{p−6}) from the history. The lanes' accesses to u_err and u_state end at
cycle 80 of the next period, long before the engine writes E from cycle 142.

4.4 Shared macros
-----------------

The single-port macros (u_lane*.u_hist, u_echo, u_err, u_state) see at most
one access a cycle. The schedule gives each client its own cycles. The wrapper
of every single-port macro asserts that a read and a write request are never
active in the same cycle, and the top level asserts that u_err, u_state and
ec_step serve at most one client a cycle.

At u_echo the engine's accesses keep their fixed cycles, at most every other
cycle, and the sample path takes the free cycles (section 2.3). Neither of
them waits, so Table 2 holds for every period.

Lane 1's update slots start 12 cycles after lane 0's. In every 8-cycle window
that starts at cycle 388 + 8s, lane 0's requests reach u_state at offsets 1,
7 and 0 (the read, the move and the power write of the previous bin), u_err at
2 and 7, and ec_step at 5, while lane 1's reach u_state at 5, 3 and 4, u_err
at 6 and 3, and ec_step at 1. The move at offset 7 (lane 0) or 3 (lane 1)
goes to u_err in even periods and to u_state in odd ones. A lane's read
registers hold its own data, so the other lane's reads in between do not
disturb it. The macros keep their output between reads, and a write without a
read leaves it unchanged, so ec_step finds E and the powers of its bin in the
capture registers of u_err and u_state from the read until the other lane's
next read. ec_step takes X, E, PX, PE and the pass settings in its first
stage only, at offset 5 (lane 1: 1), and carries PX, PE and the settings to
its later stages in registers of its own, so the other lane's read that
replaces the capture registers two cycles later does not reach it. With lane 1 one slot of 8 cycles behind lane 0, the two lanes would
meet at all three in the same cycles.

The two-port macros have no conflict handling between their ports. In u_ring
the free-word rule keeps the write away from any word whose data a read needs
(interface specification, section 3.3). A ring read that meets a write to the
same word in one cycle is dropped, because the sample it asks for is then
never in range and reads as zero. In a weight macro the update pass writes
each word 4 cycles after reading it, no other access touches the word in
between, and the accesses of the filter and update passes of one lane never
overlap.

5. Clocks, modes and reset
==========================

The block has one clock domain. The scan shift clock arrives on clk, so the
reset is the only asynchronous input. Table 7 lists the clock, the modes and
the reset. The names are those of the sign-off limits.

Table 7. Clocks, modes and reset

=====================  ===============  ========================================================
Item                   Name             Value
=====================  ===============  ========================================================
clock                  clk              7.233 ns (138.24 MHz) in func, 20.0 ns (50 MHz) in
                                        shift
uncertainty                             setup 0.22 ns, hold 0.05 ns, in both modes
functional mode        func             scan_en = 0, scan_mode = 0
scan shift mode        shift            scan_mode = 1, scan_en timed (high while shifting)
reset                  rst_n            active low, asserted and released through a two-stage
                                        synchronizer, at least 2 cycles of a running clk
corners                                 slow 1.08 V, 125 C with 5% OCV for setup and hold,
                                        fast corner for hold
sign-off levels        ec_full, ec_cut  estuary_ec in the full and in the cut outline
=====================  ===============  ========================================================

All registers use the rising edge. Clock gates are ec_clock_gate cells
(sg13g2_slgcp_1) and are used throughout. In
scan_mode every clock gate is held open through its test enable and the reset
synchronizer is bypassed, so rst_n acts on the flip-flops directly.

The memories have no reset. The synchronizer takes a fall of rst_n to the
logic at the second clock edge and releases in cycle 2 after rst_n rises
(cycle 0 is the first cycle in which rst_n is high), and the
initialization pass then writes zero to every word of all ten macros in
parallel, one word a cycle in address order from word 0, with every bit of the
word enabled. The lanes' memories are cleared one cycle later, because the pass
reaches them through their arrival registers. Table 7a gives the clearing
writes of each macro as they reach its pins. What every port does during reset
and during this pass is given in the interface specification, section 6. The
clock gates in front of flip-flops with reset are held open while the
synchronized reset is low, so that the port registers out_i, out_q and
mon_data, which clear at a clock edge and not through a reset pin, load zero
at the first edge in reset.

Table 7a. Clearing writes after the release of rst_n

==================================  =====  ==========  ============  ========================
Instance                            Port   Cycles c    Word          Data, mask
==================================  =====  ==========  ============  ========================
u_ring                              B      2 to 257    c − 2         zero, all 32 bits
u_echo, u_err, u_state              A      2 to 65     c − 2         zero, all 64 bits
u_lane*.u_hist                      A      3 to 258    c − 3         zero, all 32 bits
u_lane*.u_wgt_i, u_lane*.u_wgt_q    B      3 to 258    c − 3         zero, all 32 bits
==================================  =====  ==========  ============  ========================

The clearing flags and addresses reset to the values of word 0, so from the
fall of the synchronized reset to the first cycle of the table a macro sees
either no write or the clearing write of word 0. A reset that comes during the
pass starts it again from word 0. No clearing write occurs after the pass. From cycle 258 on,
u_ring is written only in the cycle after a reference sample is accepted, with
that sample (Table 6). From cycle 66 on, no write to u_echo, u_err or u_state
enables all 64 bits, because every access of Table 6 writes one half of a
word. The clearing of u_ring, and of the lower half of u_err, cannot be seen at
the ports, so the writes of the table are checked at the macro pins
(section 10).

6. Timing budgets
=================

The port budgets, measured against the mean clock arrival at the port
registers, are given by port group in the estuary-ec integration notes,
section 4. This section derives the internal margins.

6.1 Period
----------

A register-to-register path has 7.233 − 0.22 = 7.013 ns at the slow corner.
With the 5% late derate, its delay without derate, clock-to-output and setup
included, must stay below 7.013 / 1.05 = 6.68 ns. The 24-by-17 complex product
of a lane, the twiddle multiply of the engine and the power sums of the step
control exceed this, so each is cut into stages paid from the loop
(section 2.5).

The lane product (ec_cmul) has four stages: the Booth rows and the first
three levels of 3:2 compression (19 rows to 6), the other three levels (6
rows to a carry-save pair), the low 22 bits of the carry-propagate add with
their carry, and its high 20 bits. In two stages its first
stage was 32 cells deep and missed by 1.837 ns on lane 0 in run R14. The
engine's twiddle multipliers (17 and 19 by 16 bits, 9 Booth rows) keep two
stages, because their 19 rows take one level fewer and none of their paths
was among R14's misses. ec_cmul takes the number of stages as a parameter.

The step control has three stages: the square rows of both powers and the
first three levels of their carry-save trees (19 rows to 6), the other three
levels with the saturation limits, and the sums, ratio and clamped shift. Its
first stage was the square rows and six levels behind the lanes' spectrum
multiplexer, whose select came from lane 1's registers, and missed by
0.975 ns in R14.

The monitor output register was loaded through a clock gate whose enable
contained mon_ready, which arrives 3.9 ns into the cycle. The gate's clock
leads the register tree, and the gate needs its enable before the clock
edge, so the path missed by 0.949 ns in R14 although it has only three gates.
mon_ready now ends at data pins only. mon_valid and the word type are clocked
in every cycle and hold through a multiplexer while the port's word is not
taken. The data register's gate is enabled while the response slot or the
FIFO holds a word, and a hold multiplexer loads it only when the port is
free. The FIFO's pointers and count are clocked while it accepts a word or
holds one, and take the pop, which contains mon_ready, at their data pins,
as the response slot's flags already did. The port's behavior is unchanged.

The engine's butterfly delay lines missed by 0.2 to 0.8 ns in R14. Their
worst endpoints are the scan enable pins, reached from the scan_en port under
the shift-period bound of the flow constraints, and their functional paths
hold one adder and one multiplexer between registers. Their push gates were
enabled through the lanes' queue counts, which are now in the center band. No
stage is added for them. The scan enable paths are a matter of the flow's
buffering of scan_en and of its shift-mode bound, and stay open until the
next placement run.

The crossings between the bands, which carried the other misses of R12 and
R14, are treated in section 6.4.

6.2 SRAM read
-------------

The read path from a macro to its capture flip-flop is the tightest path of
the block. Table 8 gives its budget at the slow corner.

Table 8. SRAM read budget, slow corner

=============================================================  ===========
Item                                                           ns
=============================================================  ===========
period                                                         7.233
setup uncertainty                                              −0.22
macro clock-to-output, 5.25 ns at the lightest load,           −5.56
about 5.30 ns at one flip-flop's load, × 1.05 derate
setup of the capture scan flip-flop                            −0.30
left for wire and clock skew                                   1.15
macro clock advance                                            +0.80
left with the advance                                          1.95
=============================================================  ===========

Without the advance, 1.15 ns must cover the wire and the skew between the
macro clock and the capture flip-flop, and the gated branches of the register
tree can take 0.3 ns of that. The macro clock pins are therefore taken from
near the root of the tree, about 0.8 ns ahead of the register tree at the slow
corner, which lends the read path that time. The paths into the macros give
the same 0.8 ns back. They start at registers and need at most about 0.5 ns
of macro setup (the enables), so more than 5 ns remain.

6.3 SRAM input hold
-------------------

At the slow corner the data and mask inputs of the macros need 1.0 ns of hold
and the address inputs about 0.8 ns. A flip-flop's clock-to-output is about
0.3 ns, and the hold uncertainty is 0.05 ns. With the clocks aligned, the data
and mask inputs miss hold by 0.3 − 1.0 − 0.05 = −0.75 ns and the address by
−0.55 ns, on every input of the ten macros, so delay cells would crowd the
macro pins in the narrowest channels. With the macro clock 0.8 ns ahead, the
data and mask inputs have 0.3 + 0.8 − 1.0 − 0.05 = +0.05 ns and the address
+0.25 ns before any wire delay, and no delay cells are needed.

At the fast corner the macros need 0.40 ns (data and mask) and 0.34 ns
(address). The cells are about twice as fast there, so the advance falls to
about 0.36 ns and clock-to-output to about 0.15 ns, which leaves about
+0.05 ns before wire delay. The margin is small at both corners, so a project
script reports the advance at every corner, and hold is checked at both
corners after the clock tree is built.

6.4 Band crossings
------------------

The macro rows put about 1.6 mm (Manhattan) between a lane's registers and
the far side of the center band, and a route between bands must take a
channel between macros (section 8.2). In run R12 the estimate word crossed
from lane 1's queue read multiplexer to the engine's input register and
missed by 2.876 ns at sign-off, and in R14's ec_cut by 2.223 ns. The address
multiplexers of u_err, between the lanes' requests, missed by 0.945 ns in
R14. Every word that crosses between a lane's band and the center band
therefore leaves a flip-flop and arrives at a flip-flop, with nothing but
wire buffers between them. Table 8a lists the crossings.

Table 8a. Crossings between a lane's band and the center band

=================================  ============================  ============================  =========
Signals                            Leave from                    Arrive at                     Cycles
=================================  ============================  ============================  =========
spectrum_write, spectrum_bin,      ec_seq spectrum strobe,       lane spectrum registers       1
spectrum_word                      ec_fft output registers
init_done, init_address            ec_seq initialization count   lane initialization           1
                                                                 registers
filter_start, update_start         ec_seq start registers        lane start registers          2
period_index, pass_reset,          ec_seq period and pass        lane period and pass          1
pass_freeze                        registers                     registers
update_busy                        lane busy register            center busy register          1
estimate_valid, estimate_word      lane rounding register        ec_queue arrival registers    1
error_read, error_write,           lane request registers,       center request registers      1
state_read, state_write,           lane history read register
state_upper, bin_address,
step_request, step_spectrum,
spectrum_request
u_err bits 63:0, u_state bits      u_err and u_state read        lane read registers           1
63:32                              capture registers
step_shift                         ec_step output register       lane shift register           1
=================================  ============================  ============================  =========

The pass starts cost two cycles, because ec_seq now decodes them into a
register of its own before they cross, and ec_seq issues them two cycles
earlier to keep the passes in place. The period index and the pass settings
are registered again in the lane and are used there only two cycles or more
after they change. The clock gate of ec_step is enabled by the OR of
both lanes' busy flags, each registered in its lane and again in the center
band. A lane's flag is high from one cycle before its first access to
cycle 262 of its pass, so the enable is high in cycles 389 to 652 for lane 0
and 401 to 664 for lane 1, 389 to 664 together. The first step request
reaches ec_step in cycle 393, and lane 1's last in cycle 653, whose result
leaves in 656 and whose valid bit clears in 657. An assertion checks that
the enable is high in every cycle with a step request. Each pass latches its
own period index when it starts, so the accesses of a pass that runs into
the next period keep the index of the period in which they began, while the
history writes of the engine use the current one. Every valid, strobe and
control bit of the crossings has an asynchronous reset at both ends. Data
bits have none, because a strobe qualifies each of them.

The estimate handshake crosses no band. Each lane pushes its finished bins,
one a bin slot, into its own ec_queue in the center band, and the engine's
pop and the queue's count stay in the center band next to the engine's input
register. The lanes need no flow control, because the queues never fill
(section 2.2).

Behind the center request registers, the selects of u_err and u_state
between the initialization pass, the engine and the two lanes, and the
wrapper's choice of read or write address, are four levels of 2-input
multiplexers in the center band, next to the pins of u_err and u_state. They
end at the macro's input pins, which are sequential endpoints: the macro
latches address, enables, data and mask at its own clock pin, and its Liberty
model checks their setup and hold against that pin. The inputs need at most
about 0.5 ns of setup and give back the 0.8 ns of the macro clock advance
(section 6.2), which leaves over 5 ns for the multiplexers and the wire.

The lane's read registers and its shift register are loaded through clock
gates whose enables the lane decodes from its own pass state. The other
arrival registers, in the lanes, in ec_queue and in front of the shared
memories, are loaded in every cycle, because the receiving side cannot know
in advance when the sending side writes, and a gate enabled by the crossing
signal itself would put logic behind the crossing.

7. Size
=======

The kit has no adder cells, so each adder bit of a product tree costs about
four cells, and the arithmetic is chosen for area. One 24-by-17 complex product
serves both passes of a lane, the step is a power of two, power smoothing uses
squarers, and the twiddle multipliers take 16-bit coefficients. Cells are
counted as synthesized logic cells, buffers and tie cells aside.

The first synthesis is the flow's flat synthesis (make synth) with the area
script of ABC. It gives 55,201 logic cells and 6,282 flip-flops at LANES = 2.
The split by unit comes from a run of the same flow that keeps every unit whole
(make synth-units). Its units add up to 63,343 cells, more than the flat count,
so the split ranks the units but does not add up to the block. Table 9 sets
both against the estimate made before synthesis.

Table 9. Size at LANES = 2

=================================  ===========  ===========  ===============
Unit                               Estimate,    Estimate,    First
                                   logic cells  flip-flops   synthesis,
                                                             logic cells
=================================  ===========  ===========  ===============
ec_fft                             12,500       3,000        24,065
ec_lane, lane 0                    7,500        700          13,570
ec_lane, lane 1                    7,500        700          13,702
ec_step                            4,500        400          5,313
ec_frame                           1,500        300          3,836
ec_seq                             3,000        600          2,249
estuary_ec, top level                                        608
sum of the units                   36,500       5,700        63,343
whole block, flat                                            55,201
=================================  ===========  ===========  ===============

The estimate counted the wrappers with ec_seq, and its flip-flop counts include
the pipeline registers of the multipliers. The block is 1.62 times the
34,000 cells of this plan and within the ceiling of 68,000 cells of the
sign-off limits. The engine and the two lanes make up 51,337 of the 63,343
cells of the unit split, about 81%. A single lane would come nearer 34,000, but
LANES stays 2, because the ten macros, the floorplan and the schedule are built
for two lanes, and the RTL and the reference model do not support LANES = 1
functionally. Tie cells for flip-flops without reset, clock buffers and repair
buffers come on top and are reported apart.

The changes of section 11 add registers at the band crossings and in the
lane product and the step control. Table 9a compares the flat synthesis
(make synth) of the RTL of runs R10 to R14 with that of the changed RTL.

Table 9a. Flat synthesis before and after the band crossing change

=============================  ===========  ===========  ===============
RTL                            Logic cells  Flip-flops   Area (um2),
                                                         macros included
=============================  ===========  ===========  ===============
runs R10 to R14 (f67aef0)      56,003       6,510        1,514,538
band crossings (0851293)       57,781       8,053        1,592,152
=============================  ===========  ===========  ===============

The change adds 1,778 logic cells, 1,543 flip-flops and 77,614 um2 of cell
area, about 10% of the cells. In the committed outlines that raises the
utilization of section 8.1 by about 3.2 points in ec_full and 3.8 points in
ec_cut (R14's routed 54.6% would become about 58.4%), an estimate from the
synthesized area before placement and repair. The placement of the changed
RTL in ec_full (make place, commit 0851293) holds 1,122,499 um2 of cells,
45.8% against the target of 45%, and passes the flow's floorplan checks.
ec_cut was not placed.

8. Floorplan
============

8.1 Outline and utilization
---------------------------

Utilization is the standard-cell area (placed cells, buffers and tie cells,
without fill) over the core area less the macro area. Table 10 gives the macro
area from the LEF sizes.

Table 10. Macro area

================================  =================  ============  =====  ============
Macro                             Size (um)          Area (um2)    Count  Total (um2)
================================  =================  ============  =====  ============
RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97    96,267        5      481,333
RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 × 118.78    49,488        2      98,977
RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 × 64.36     50,489        3      151,467
total                                                                     731,777
================================  =================  ============  =====  ============

The cell area is about 0.75 mm2. This is the estimate made before synthesis,
and the first synthesis replaces it. At 45% utilization the cells need
0.75 / 0.45 = 1.67 mm2, so the core is 1.67 + 0.73 = 2.40 mm2. The cut outline
removes the top 12% of the height, which leaves 0.88 × 2.40 = 2.11 mm2 of core
and 2.11 − 0.73 = 1.38 mm2 for cells, a utilization of 0.75 / 1.38 = 54%,
about 55%. The first synthesis has 1.62 times the estimated logic cells
(section 7), so the outline is sized again from the cell area of the
routed layout. Run R8 held 1.151 mm2 of standard cells in an outline sized
from 0.98 mm2, and missed both targets. The outline is now sized from
1.10 mm2 (``OUTLINE_CELL_AREA_UM2`` in flow/config.mk), which gives a core of
1.10 / 0.45 + 0.73 = 3.18 mm2 at the die width of section 8.2. It joins the
sign-off limits at RTL freeze.

The full die is 1,391.04 um tall, 368 rows of 3.78 um, and 12% of that is
166.92 um, or 44.16 rows. The cut removes whole rows and at least 12% of the
height, so it takes 45 rows (170.10 um). ec_cut is then 2,326.56 x 1,220.94
um (2.841 mm2), 87.8% of the full height. Runs R10 to R24 removed 44 rows
(166.32 um), 0.60 um less than the decoder's share, and their ec_cut was
1,224.72 um tall.

8.2 Bands and macro rows
------------------------

The block is flat, and only the netlist is common to the two outlines. The
south macro row stands at the same absolute position in both. The lane bands
have a height of their own in each outline (below), so the lower inner row
stands 60.48 um (16 rows) lower in ec_cut than in ec_full. Lane 1's edge row
lies at each outline's north edge, with lane 1's band and the upper inner row
below it. In ec_full, lane 1's weight memories therefore stand above the cut
line, in the strip that the next stepping's decoder takes, and in ec_cut
every macro lies inside the outline. Each lane is a band
along a long edge, with its two weight memories at the edge and its history
memory on the inner side, all with their pins toward the band, so every lane
memory faces its own logic. The center band holds the engine, the step
control, framing and the sequencer. The macros that serve the center band sit
in the two rows that bound it, with their pins toward it. Table 11 lists the
rows from south to north.

Table 11. Bands and rows, south to north

=======================  ===============================================  ================
Row or band              Contents                                         Macro pins face
=======================  ===============================================  ================
south macro row          u_lane0.u_wgt_i, u_lane0.u_wgt_q at the          north
                         south edge
lane 0 band              u_lane0 logic, ends of the scan chains
lower inner row          u_ring at the west end, u_echo                   north
                         u_lane0.u_hist                                   south
center band              ec_frame at the west end, ec_fft, ec_step,
                         ec_seq, output registers at the east end
upper inner row          u_err, u_state                                   south
                         u_lane1.u_hist                                   north
lane 1 band              u_lane1 logic
north macro row          u_lane1.u_wgt_i, u_lane1.u_wgt_q at the          south
                         outline's north edge
=======================  ===============================================  ================

The die width is set by the widest macro row. The upper inner row holds
416.64 + 2 × 784.48 = 1,985.6 um of macros, the lower inner row
702.83 + 784.48 + 416.64 = 1,904.0 um, and each weight row 2 × 702.83 =
1,405.7 um. The die is therefore at least 1.99 mm wide plus the channels, and
at 3.18 mm2 of core it is about 1.38 mm high. The gaps between the macros in
each row are the vertical routing channels, because the macros block Metal1 to
Metal3 and most of Metal4. They carry the lanes' connections to the center band and the
routes to the north and south pins, and they are narrowest in the cut outline.
Exact coordinates of the outlines, rows, channels and pins are defined in the
flow scripts (floorplan stage), which find macros and pins by query.

The memories block Metal1 to Metal3 whole and Metal4 in stripes about 3.9 um
wide at a pitch of about 8.8 um. The global router gives the gcells over a
memory no vertical capacity, so every vertical route between two bands
takes a channel or an edge strip. The upper row's channels are 110 um, so
that u_state ends 82.9 um from the core's east edge (u_echo, below it,
104.5 um): with 140 um channels u_state reached the east edge row, and the
routes between lane 1's band and the center band east of the channel
overflowed over it (trial E9, runs/r11_tree_and_channel.rst). u_err and
u_state also stand 18.9 um below the bottom of lane 1's history, so that
lane 1's band above them is about as tall as lane 0's under u_echo (192.7
against 191.9 um in ec_full, 136.0 against 131.4 um in ec_cut). Level with
the history's bottom, that band was 143 um tall, and its nets detoured at
global route (trial E10). u_ring stands level with u_echo rather than with
the top of its row, so that lane 0's band is as tall under both.
The edge rows between the weight memories and the core's edge hold no cells,
because a cell there would be wired round its memory.

Each band is a fence during global placement, sized from a density budget.
The budget of a band is the standard-cell area of its units in the
netlist, scan flip-flops counted at their scan size, and its free area is
the fence's area less the macros' halos (10 um), the keep-outs along their
pin edges (20 um) and the strips behind the weight memories. A repair
allowance of 25% covers what repair, the clock tree and hold buffers add
(run R12 routed 27 to 38% more cell area than it placed in the lane bands,
19% in the centre band). Table 11b gives the budget of the committed
netlist (fences.rpt of runs R22 and R24, RTL of commit e15edd4). The lane
bands are 120 um tall in ec_full and 60.48 um (16 rows) in ec_cut, between
the weight memories and the inner rows. In ec_full their routes, not their
cells, fill them: on run R16's netlist the detailed route's first iteration
left 51,005 violations with 90 um bands and 42,938 with 120 um bands, most
of them in the lanes' product logic in front of the weight memories
(trials E35 and E37, runs/r17_pipeline_and_density.rst). ec_cut has no
height to spare, so its lane bands are sized from the budget. At 90 um its
centre band was 0.870 full with the allowance against 0.614 and 0.619 in
the lanes, and the global route overflowed (runs R22 and E59). Moving
2,311 um x 30 um from each lane band to the centre band brings the three
to within 0.03 of each other. Lane bands of 75 um (trial E30) and 72 um
(E36) had failed the route stage's global route on older netlists, before
the macros counted in the bands' regions.

Table 11b. Density budget of the bands, committed netlist (runs R22 and R24)

=========  ======  =============  ==============  ===========================
Outline    Band    Budget (um2)   Free (um2)      Density with 25% allowance
=========  ======  =============  ==============  ===========================
ec_full    south   194,564        465,996         0.522
ec_full    centre  610,255        1,121,664       0.680
ec_full    north   198,720        471,008         0.527
ec_cut     south   194,564        326,215         0.746
ec_cut     centre  610,255        1,008,092       0.757
ec_cut     north   198,720        339,963         0.731
=========  ======  =============  ==============  ===========================

The table's ec_cut has the 44 rows cut of runs R10 to R24. With 45 rows cut
(section 8.1), the floorplan's fences.rpt gives ec_cut's centre band
999,355 um2 of free area, 8,737 um2 less, which takes it to 0.763 with the
same budget. The lane bands keep their free area.

Up to eight bits of one register share a tie cell on their reset pins,
which takes 6,361 tie cells out of the netlist and ec_cut's centre band
from 0.880 to 0.836 (run R15 against R16, runs/r16_shared_ties.rst).

The placer's target density is 0.75, or an outline's densest band plus
0.05 where that is higher, so 0.75 for ec_full and 0.813 for ec_cut (0.807
with 44 rows cut), with
one site of padding on each side of every cell during global placement.
At 0.886 for both outlines, the lanes' product logic of R16's ec_full
routed at a cell density of 0.87 in 20 um bins, and the detailed route's
violations gathered in such bins: per 20 um bin, 0.2 at a routed density
of 0.5 to 0.6, 1.6 at 0.7 to 0.8, 7.0 at 0.8 to 0.9 and 15.7 at 0.9 to
1.0. At ec_full's own budget (0.631) the units spread so far that the
route stage's global route still overflowed after 30 extra iterations
(trial E34), as a lower target spread each unit over its band in trial E18
(runs/r15_density_budget.rst).

Table 11c gives, for each channel of the inner rows, the nets whose
global routes cross it and the vertical tracks of Metal2 and Metal4 over
its width less the layer adjustments of the global router
(tools/channel_nets.tcl on ec_cut's placement of run R15). Every channel
carries at most two thirds of its tracks, and the 140 um channels of the
lower row and the 110 um channels of the upper row stay as they are.

Table 11c. Nets through the channels, ec_cut (run R15, placement)

===============================  ==========  ====  ======
Channel                          Width (um)  Nets  Tracks
===============================  ==========  ====  ======
u_ring to u_lane0.u_hist         140.1       283   421
u_lane0.u_hist to u_echo         140.2       189   423
u_err to u_lane1.u_hist          110.2       214   331
u_lane1.u_hist to u_state        109.9       129   331
===============================  ==========  ====  ======

Another arrangement was compared at global route on R10's netlist (trial
E17): each lane's three memories in its edge row, with only u_ring and u_echo
at the ends of the lower inner row and u_err and u_state at the ends of the
upper one, so that the lanes meet the engine through an opening. Its lane
bands were 60 to 100 um tall under the inner rows' end macros, and their
routes overflowed there (7,581 at global route against 0 for the rows of
Table 11 placed the same way, trial E18), with 27% more wire (7.01 m against
5.52 m) and setup at -4.061 ns after placement against -1.718 ns. The rows
of Table 11 were kept.

Each band is a fence during global placement. The netlist is flat, and only
registers and macros keep their unit's name, so a gate joins the band whose
registers its logic reads, or, where it reads several bands, the band of the
nearest register or macro input that it feeds. Without the fences the placer
spread the engine, the step unit and the sequencer over all three bands, and
their routes detoured round the macro rows (run R8, runs/r10_band_fences.rst).
The fences are removed after global placement, so that repair and clock tree
buffers can be placed anywhere.

The placer takes each band's region as the box around its fence boxes and
counts as fixed only the instances of that region's group, so that the
macros inside the box were free area to it (band_south of ec_full: 812,479
um2 against 521,709 um2 of fence boxes). In R20's placement 4,735 cells
stood over the macros after global placement, about 900 over each weight
memory, and the first legalization dropped them in the rows in front of
the pins: it moved cells 920,237 um in all, and bins packed to 0.8 to 0.9
there held a third of the detailed route's violations after its second
iteration (runs/r21_cells_over_macros.rst). Placing those cells again
without the regions (trials E44 to E54, ``PLACE_CELLS_OFF_MACROS``, off by
default) let cells into the channels or across the inner rows, or put them
back against the band's edges. Since run R22 each macro joins, for global
placement, the group of the band whose region box holds the largest part
of it (macros_join_fences in flow/tcl/fences.tcl): on ec_full 3 cells
stand over the macros after global placement, placement reads -0.072 ns
and the clock tree -0.097 ns, and the detailed route ends with 0
violations in eight iterations (runs/r22_macros_in_band_groups.rst). The
placer counts each such macro whole and every blockage against every
region, so where a band's padded cells would then fill more than
``PLACE_REGION_UTILIZATION`` (0.85) of its box less the macros and
blockages, its macros stay out of its group: ec_cut's centre band, at
1.075, whose 1,041 cells over the macros legalization still moved in run
R22. Since run R24 ec_cut's blockages leave the database while global
placement runs (PLACE_LIFT_BLOCKAGES), so that its three bands count
their macros (0.555, 0.759 and 0.556), and only the channels of the
inner rows return after it. Restored, the keep-outs along the pin edges
made legalization push their cells into rows packed full along those
edges (trial E61), so on ec_cut only the macros' halos keep the cells off
the pins. The legalizations after the tree's repair and after the repair
on the final global routes are followed on ec_cut by detailed
improvement (improve_placement), because in its packed rows the
legalizer took resized cells up to 213 um away from their nets: the
tree's repair reached -0.244 ns and read -2.510 ns once legal, and
-1.187 ns with the improvement (runs/r24_cut_band_budget.rst).

The west and east pins stand over a fixed span of the centre band,
496.79 to 829.83 um (PIN_SPAN_UM), the overlap of both outlines' centre
bands when ec_full's hand-off views were written. Taken as the overlap of
the bands as they stand, the pins of ec_full moved whenever ec_cut's
bands changed. With 45 rows cut, ec_cut's centre band runs from 435.59 to
854.28 um, so it still holds the span.

Table 11a gives the outlines that the flow drew in run R10, with 44 rows cut
(flow/tcl/outline.tcl, with
140 um vertical channels between the macros of the lower row, 110 um in the
upper row, and a 20 um keep-out along the pin edges), and their utilization by the definition of section 8.1
(``make utilization``) on the clock tree databases of run R10, the latest
stage that run reached. Route-stage diodes and hold buffers come on top. In
run R8, whose outline was sized from 0.98 mm2, the routed layout held
1.151 mm2, which gave 52.6% and 62.7%.

Table 11a. Outlines, run R10

=========  ====================  =========  ==========  ===========  ======
Outline    Die (um)              Die (mm2)  Core (mm2)  Utilization  Target
=========  ====================  =========  ==========  ===========  ======
ec_full    2,326.56 x 1,391.04   3.2363     3.1800      46.8%        45%
ec_cut     2,326.56 x 1,224.72   2.8494     2.7956      55.7%        55%
=========  ====================  =========  ==========  ===========  ======

8.3 Pins
--------

Table 12 gives the signal pins per edge, from the port list of the interface
specification, section 1.

Table 12. Pins per edge

=====  =============================================  =====
Edge   Ports                                          Pins
=====  =============================================  =====
west   rx_valid, rx_i, rx_q                           33
west   ref_valid, ref_ready, ref_type, ref_i, ref_q   36
east   out_valid, out_i, out_q                        33
north  mon_valid, mon_ready, mon_data                 34
south  scan_en, scan_mode, scan_in, scan_out          18
south  clk, rst_n                                     2
total                                                 156
=====  =============================================  =====

The west pins sit at the west end of the center band next to u_ring and
ec_frame, and the east pins at its east end next to the output registers. West,
east and south pins keep their absolute positions in both outlines, so the
west and east pins lie below the cut line. The north pins keep their order on
the lower edge of the cut outline. They face the gap between lane 1's weight
memories, through which the monitor wires pass, and the south pins face the
gap between lane 0's weight memories.

8.4 Power grid
--------------

The grid uses Metal5 and TopMetal1, and the block's VDD and VSS pins are on
TopMetal1. Metal5 straps cross the macros' Metal4 supply pins, and the macros'
VDD and VDDARRAY both connect to VDD. TopMetal2 belongs to the chip, whose
grid feeds the block where its TopMetal2 straps meet the block's TopMetal1
straps. Static IR drop is at most 3% per rail. Signals route on Metal1 to
Metal5.

8.5 Clock tree and scan
-----------------------

The clock tree is built at the slow corner with a fanout of at most 8, and
its macro branches are taken from near the root (sections 6.2 and 6.3). The
macro tree has a buffer beside the clock pin, one for each macro row and one
beside each macro's clock pins. Delay buffers go in front of each macro's
own buffer, one a round, until that macro's advance at the slow corner is
within 0.05 ns of 0.8 ns, so every macro gets its own advance rather than
the mean of all ten. In run R12 one delay chain at the root left the
advances between 0.77 and 1.27 ns. The tree builder also hangs some of the
registers held at the macro pins directly on a branch net between its
buffers, up to 380 um from the driver (u_err.rd_data[21] in run R14, 163.7
ps of slew at the typical corner against 150). Each such group of
registers gets a leaf buffer of its own beside it.

The builder's trees behind the clock gates break two limits of their own.
Some root and branch buffers drive 16 loads (four nets in run R18), and a
gated tree whose registers spread along a lane ends in bottom nets of up to
1,195 um, or in a bottom buffer that stands up to 770 um from a compact
group of registers; R17's 939 um net gave 186 ps of clock-pin slew at the
typical corner. The loads of each such net are therefore halved along the
longer side of their box until every group has at most 8 loads within
300 um, each further group gets a copy of the net's driver beside it, fed
from the driver's input so that every register keeps its depth in the
tree, and a far bottom buffer moves beside its registers. After R20's tree
no clock net drives more than 8 loads and no bottom net spans more than
300 um, but one delay net of 387 um.

Sign-off holds every register on a port path within 0.6 ns of the mean
clock arrival at every corner in shift mode (0.5 ns in func mode), and in
shift mode scan_en reaches every scan flip-flop, so the bound covers the
whole register tree. The builder's tree left it wider than that: on run
R26's routed ec_full the slow corner's arrivals spread from -0.745 to
+0.788 ns about the mean, with u_step's 550 registers behind u_gate_step
early and lane 0's 32 state_upper_held registers late behind
u_gate_state_held, a gate of the smallest drive with 91 fF of wire on its
output. Each round of the repair on the routed layout therefore first
draws the arrivals within 0.5 ns of the mean at the slow corner
(flow/tcl/clock_balance.tcl): a stage of a late register's path whose
output slew exceeds 0.25 ns gets a stronger buffer, or a buffer at its
output where the driver is a gate, and the highest subtree above early
registers in which no register is later than the mean gets a chain of
buffers. Nets that clock a macro keep their delays, so the macros'
advance stays as the tree set it. runs/r28_clock_balance.rst gives the
result.

On ec_cut the tree stage draws the arrivals towards their mean in the same
way before its own repair (CTS_BALANCE), because its tree left u_step's
registers 0.8 ns early; and the route stage, which routes ec_cut afresh
after each repair, follows each legalization with detailed improvement
before the route (GRT_FRESH_IMPROVE), so that the cells that a repair
puts into the full rows of ec_cut come back towards their nets.
runs/r31_cut_routed.rst gives the result, and one weakness of the balance:
its buffer at the output of a gate of the smallest drive adds its own
delay, and on R31's ec_cut two such buffers in series behind
u_lane1.u_gate_stage_c left those registers 1 ns late.

Full scan is built in 8 balanced chains of about 6,282 / 8 = 785 flip-flops
at the first synthesis, and of about 8,053 / 8 = 1,007 with the changed RTL
of section 11, stitched by placement. Every chain ends in the lane 0 band beside scan_out, so
the last stage of each chain is close to its pin.

9. Special cases
================

Receive intervals other than 18 cycles are counted, and every sample is still
cancelled with a latency of 4, down to intervals of 4 cycles. Because a period
never begins sooner than 576 cycles after the previous one, short intervals
cannot make two periods overlap. They can make a block begin before its
estimate is ready, and the interface specification (section 2) gives the sample
timing within which the cancelled values are specified. Configuration writes
reach the pass settings when the update pass starts at cycle 388, so one update
never mixes two settings. A new bulk delay takes effect at the next period and
requests an adaptation reset, because the stored spectra no longer align. An
adaptation reset, or a change of B, overrides freeze for one pass, and freeze
then holds the zeros. A reference sample that the ring does not hold when it is
read reads as zero and sets the underrun flag. After a reset or a break of
either stream, a write to ALIGN restores the pairing of reference and receive
samples. The exact rules, and the outcome wherever two requests meet, are in
the interface specification, sections 2 to 7.

10. Verification
================

A bit-exact reference model comes before the RTL and writes the stimulus and
the expected outputs of every testbench run. The self-checking testbench
(tb/ec_tb.sv) compares every output word with the model and checks that every
cancelled sample leaves exactly 4 cycles after its receive sample. It prints
FIGURE latency_cycles (largest), FIGURE latency_spread_cycles (largest less
smallest), FIGURE loop_cycles (largest, from the monitor header, checked
against the outputs) and FIGURE sample_cycles (sustained cycles per cancelled
sample). The runs are workload, reset, config, freeze, delay, late_ref,
intervals, stalls, mon_reset, packets, align and extremes, selected by
+test=NAME. The workload run is sustained traffic at 18-cycle intervals with
the echo through a 256-tap path behind B = 40, gives the figures and the
activity for power, and compares exactly. Table 13 gives its figures from
the RTL simulation in Verilator of the RTL with the lane pipeline stages
(section 11.2, commit df87ec8, sign-off bench group) against the
specification's limits. The loop of 1,077 cycles is the one that section 2.5
derives.

Table 13. Workload run figures

========================  ===========  ===========
Figure                    Limit        Measured
========================  ===========  ===========
latency_cycles            4            4
latency_spread_cycles     0            0
loop_cycles               1,152        1,077
sample_cycles             18           18
========================  ===========  ===========

The stalls run compares loosely,
because the testbench chooses its stalls as the run goes. There every ratio
word received must equal the model's word for the same block (low 6 bits) and
bin, each drop count must equal the frame words not received since the
previous header 1, and read responses must equal the model's. In every run
a monitor word accepted right after an equal one fails unless the model
holds the same two words in a row, so a word that the port delivers twice
is caught even where the loose compare could place it. The design review
names the run that covers each finding.

The reset run reads STATUS in the cycle before and in the cycle of the first
ring read after each reset, and the packets run takes an ALIGN in cycle 32 of
period 7, while the transform reads the ring. Both compare exactly, so the
timing of the underrun flag and of an ALIGN during a transform (interface
specification, Table 12) is checked against the model. A copy of ec_frame
whose underrun flag comes a cycle late fails the reset run, and copies whose
ALIGN reaches the reads a cycle early or late fail the packets run
(``make ring-timing-bad``).

The intervals run ends its last block, block 15, at intervals of 4 cycles in
the cycle before y_16[0] is written, the earliest that the interface
specification (section 2) allows, and takes the first sample of block 16 on
time. That sample's output shows a late write of y_16[0]. The run ends before
any frame reports the loop of block 15. The case loop_edge ends block 3 in the
same way and runs through frame 3, whose header 1 carries the loop of block 1
(``make loop-edge``, outside the sign-off runs). It compares every output and
monitor word exactly, and it fails on a copy of ec_seq that measures the loop
from the time kept for its block's parity (``make loop-edge-bad``, section
11.4).

Seven more cases of the model run outside the sign-off runs (``make
period-cases``), because their streams break the receive timing rule or
their loops pass the limit, which the sign-off figures must not take in.
Table 13a lists them. In every run the testbench also holds each reference
word to the cycle in which the model accepts it, so ref_ready follows the
free-word rule exactly, and it samples every output just after each rising
edge and again just before the next, where a change fails the run. Where a
stream leaves the timing rule, the model marks the cancelled values and the
ratio and step fields that follow as open, and only those are not compared.

Table 13a. Cases of owed period starts, loop limits and reset

============  ==================================================================
Case          Stream and expectation
============  ==================================================================
owed_start    samples 97 to 166 at 4-cycle intervals from cycle 2046, then a
              pause of 3,000 cycles. Periods 3, 4 and 5 begin in cycles 2028,
              2604 and 3180, and every header 0 and BLOCK_INDEX read gives
              p − 1 in period p.
owed_stream   40 blocks at 17-cycle intervals, which leave three starts owed,
              then 18-cycle intervals
loop_wrap     B = 0, loops of 65,536 + 1,711 and 65,536 + 2,046 cycles, read
              as 2047 by a LOOP_CYCLES read accepted in cycle 483 and in
              header 1
loop_fast     block 4 ends in cycle 504 of period 3, and LOOP_CYCLES of
              period 4 gives block 2's loop of 1,077
loop_burst    every interval 4 cycles. Period 2 gives block 0's loop of 1,511,
              and a block whose time a block 16 later has replaced gives 2047.
owed_limit    every interval 4 cycles until 255 starts are owed. Period 72
              measures block 70 after block 326, of the same number modulo
              256, has ended, and LOOP_CYCLES gives 2047.
reset_edges   four resets of 2 cycles, with the last sample to leave, the first
              lost, a monitor word sent in cycle R + 1, a held word withdrawn
              and a pending read discarded
============  ==================================================================

Bound into the same build, tb/ec_reset_ports.sv fails any rising edge at
which out_valid, ref_ready or mon_valid is high while the synchronized reset
is low. Copies of the RTL with the owed starts kept in one bit, with 16-bit
loop times kept by block parity, and with the asynchronous reset assertion of
the earlier synchronizer each fail these cases (``make period-cases-bad``).

Four properties lie where the testbench cannot see them. The operand loads,
queue entry loads and step clock of section 2.6 are checked by an assertion
bound into estuary_ec (tb/ec_gating.sv, ``make gating``). In every cycle of
all twelve runs it compares each gate's enable with Table 3a, and it counts
the loads of every period. The same assertion holds every estimate write to
u_echo to its cycle, word and half of Tables 5 and 6. The testbench sees a
late write only where a sample reads that word early, which the intervals
run does for y_16[0] alone. That the
engine's valid before push 73 reaches no port (section 2.1) is proved for
every input sequence of ec_seq with the engine's valid held high
(tests/formal/ec_fill_hidden.sh), and the engine's unit bench checks that
valid itself from reset. The clearing writes of Table 7a are checked by a
second bound checker (tb/ec_clearing.sv), built and run with the gating
assertion in all twelve runs. It compares the write pins of all ten macros
with the table in every cycle from the assertion of each reset to the end
of the pass. After the pass it flags a whole-word write to u_echo, u_err
or u_state, and it holds u_ring to one write of each accepted reference
sample, with that sample, in the cycle after its acceptance.

11. RTL freeze
==============

The RTL was frozen at the files of rtl/ that made the synthesis netlist of
runs R10 to R14 (commit 06020da; commit 93a9ec2 restored them). With that
RTL the testbench passed all twelve runs, coverage was 100% of lines and
99.3% of branches with no exclusion, and the mutant counts are in the
README. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit message and in the record of
the run that takes it.

Runs R12 and R14 give the reasons for the changes of Table 14, which move
the schedule of section 2 and add the registers of section 6.4. Figures are
slack at the slow corner, from R14's ec_full after the repair on the final
global routes on the calibrated estimate (runs/r14_calibrated_route.rst)
unless another run is named.

Table 14. RTL changes after the freeze

=====================================  ================================================
Change                                 Reason
=====================================  ================================================
Registers at both ends of every        The estimate word from lane 1's queue read
crossing between a lane's band and     multiplexer to u_fft.input_re: -2.876 ns at
the center band (Table 8a), the        sign-off in R12's ec_full, -2.223 ns in R14's
queues of finished Y bins moved into   ec_cut, -2.001 ns in R14's ec_full. The address
the center band (ec_queue)             of u_err behind the lanes' request multiplexers:
                                       -0.945 ns
Three stages in the lane product       Lane 0's first stage, 32 cells from
(ec_cmul, STAGES = 3)                  operand_b_re[9] to carry_re[14]: -1.837 ns.
                                       Lane 1's: -1.503 ns
Three stages in the step control       The pair registers behind the lanes' spectrum
                                       multiplexer: -0.975 ns
mon_ready out of the clock gate        The enable of the output data gate: -0.949 ns
enables of the monitor output
The monitor FIFO's count formed for    Placement of the changed RTL (make place on
both pop cases, the pop selecting      commit bf1d32a, ideal clocks): mon_ready through
last                                   the count's adder to u_seq.queue_count,
                                       -0.138 ns; -0.002 ns after the change
A count of owed period starts in       Case owed_start: period 5 never begins and
place of one flag (ec_seq)             monitor word 269 carries block 3 where header 0
                                       of block 4 is due (section 11.6)
LOOP_CYCLES from 16 entries by block   Cases loop_wrap, loop_fast and loop_burst: a
number, with a count of wraps          loop of 65,536 + 1,711 cycles reads 1,711, and
                                       fast blocks read 555 and 487 where 1,077 and
                                       1,511 are due (section 11.6)
Reset synchronizer without an          Case reset_edges: out_valid changes between
asynchronous clear, port registers     clock edges, and an out word changes in a cycle
cleared at a clock edge, handshakes    with out_valid high (section 11.6)
gated by the synchronized reset
=====================================  ================================================

With the changed RTL (commit 0851293) the testbench passes all twelve runs
(sign-off bench group) and measures a loop of 1,075 cycles. Coverage is
100% of lines (1,195) and 99.31% of branches (576 of 580, the same four
branches as before), with no exclusion. The mutants group catches 30 of 30
mutants, with one more proved equivalent, and 18 of 20 in control logic.
The two survivors are the clock-gate enable of entry 7 of lane 0's queue
stuck at 1, and a bit of the engine's fill counter, which also survived
before. Under the fixed schedule every word written to entry 7 leaves the
queue before the next word arrives (lane 0's words 7, 15, 23 and 31 arrive
at 204, 268, 332 and 396 and leave at 210, 272, 336 and 400), so reloading
the entry in every cycle changes nothing that a testbench of the block can
reach. Section 2.6 gives the load cycles of every queue entry, and the
gating assertion of section 10 fails on that mutant. The sign-off run on
commit d78d820, with the testbench's check for a monitor word sent twice,
gives the same coverage and mutant counts and the same two survivors. The
unit testbenches and the four-state check after reset pass. The gate
simulation group passes all twelve runs on the synthesis netlist, each
from three random start states and from all ones. The equivalence group,
and the half of the gate simulation group that runs on the final netlist,
were not run on this RTL: they need the final layout, and no layout of the
changed RTL exists yet.

The changes move no port's behavior except in time: the estimate of a block
is complete at cycle 481 instead of 478, the ratio words of a frame are
queued from cycle 404 instead of 401, and the loop takes 1,075 cycles instead
of 1,072, visible in LOOP_CYCLES from cycle 482 instead of 479. The review
of this change (design review, section 4) found that the estimate of the
first sample of a block is read just after the last sample of the previous
block. That held before the change as well, with the write of y_b[0] at 416.
The specification now requires the last sample of block b − 1 at cycle 418
or later of period b − 1 (section 9), and the reference model rejects
stimulus that breaks the rule.

11.1 Paths above 90% of the period
----------------------------------

A register-to-register path that calibrated placed timing puts above 90% of
the period is a candidate for a register stage, as the band crossings were.
The census of this section comes from a placement of the committed netlist
with the flow of commit b587d47, whose tie cells are shared (trial E27),
outline ec_full, timed on the placement estimate with the flow's calibrated wire
capacitance, ideal clocks and the flow constraints (setup uncertainty
0.22 ns, late derate 5%) at the slow corner. An endpoint counts where its
data arrival plus its Liberty setup time, or the output delay of its port,
exceeds 0.9 × 7.233 = 6.510 ns. With ideal clocks that is a slack below
0.503 ns.

The census counts 801 endpoints, and the worst slack is −0.526 ns. Two
input ports (mon_ready, ref_valid) start such paths, and no output port
ends one. The script tools/path_census.tcl lists them by start and end bus
(98 groups) and by family (52), where the two lanes, the two queues, the
two twiddle multipliers, the two weight memories and the I and Q parts fall
together. For the worst path of each group it gives the depth in logic
cells, the buffers, and the share of the arrival spent in logic cells, the
start register's clock-to-output included. The rest of the arrival is wire
and repair or fanout buffers.

Table 15 arranges the families in twelve rows of one proposed change each,
which together hold 731 of the 801 endpoints (91.3%). Slack, depth and
share are those of the row's worst path. Flip-flop counts follow from the
widths in the RTL, and loop cycles are counted against Table 3. These are
proposals. They were reviewed (design review, section 5) and corrected as
this section gives, but none is implemented, and no run has shown that a
row's change brings its paths under the limit.

Table 15. Endpoints above 90% of the period, trial E27, and proposed stages

===  ==================================  =====  =======  ============  ================  ========================================  =====  ======
Row  Paths, start bus to end bus         Ends   Slack    Cells,        RTL               Proposed change                           Flip-  Loop
                                                (ns)     logic share                                                               flops  cycles
===  ==================================  =====  =======  ============  ================  ========================================  =====  ======
1    u_lane?.operand_b_* to              194    −0.409   15, 61.4%     ec_lane.sv 552,   Operand B held as Booth digits, 8 of 3    28     0
     u_lane?.u_cmul.g_split.partial_*,                                 ec_cmul.sv 156    bits a part, so each part's tree has 19
     u_lane?.operand_b_source to                                                         rows instead of 21. The conjugate of the
     u_lane?.operand_b_*                                                                 update pass inverts each digit's sign
                                                                                         instead of negating 17 bits
2    u_fft.coefficient?_* to             139    −0.101   24, 71.5%     ec_fft.sv 232,    Twiddle tables generated as Booth         32     0
     u_fft.u_cmul?.sum_* and carry_*                                   304, 435, 459     digits, 8 of 3 bits a part
3    u_fft.push_count to the engine's    85     −0.196   25, 65.6%     ec_fft.sv 141     Active and rotate flags of the six        18     0
     butterfly and output registers                                    to 544            butterflies decoded a push ahead and
                                                                                         registered, one copy a part
4    request_state_write to              64     0.049    16, 56.4%     estuary_ec.sv     Each lane sends one registered flag for   4      0
     u_step.partial_x_0                                                443               step request, error write or state
                                                                                         write, which selects the spectrum from
                                                                                         its own arrival register
5    u_lane?.shift_held to               55     −0.266   15, 59.2%     ec_lane.sv 748    Shifted product registered before the     154    0
     u_lane?.scaled_*                                                                    clamp. Weight reads and writes one
                                                                                         cycle later
6    u_lane?.u_wgt_?.rd_data to          25     −0.526   23, 95.2%     ec_lane.sv 758    Weight add split at bit 14 with its       44     0
     u_lane?.sum_*                                                                       carry registered. The upper half is
                                                                                         added in the saturation stage
7    u_fft.out_bin to                    35     0.381    6, 64.8%      ec_seq.sv 313,    Estimate write strobe decoded in the      1      0
     u_echo.u_macro/A_BM                                               ec_frame.sv 359   cycle of the engine's push and
                                                                                         registered. The u_echo write keeps its
                                                                                         cycle
8    u_lane?.u_cmul.sum_* and carry_*    34     −0.312   25, 93.5%     ec_cmul.sv 242    Carry-propagate add in two stages, the    276    1
     to u_lane?.u_cmul.p_*                                                               low 22 bits and their carry first
9    u_lane?.u_cmul.p_*, low_* and       48     −0.061   22, 92.7%     ec_lane.sv 616    Accumulator in three parts instead of     110    1
     carry_* to the accumulator and                                    to 656            two, and the rounded sum registered
     u_lane?.estimate_word                                                               before the saturation
10   u_queue?.read_pointer and count     20     −0.058   9, 58.4%      ec_queue.sv 102   Head word of each queue held in a         66     0
     to u_fft.input_*                                                                    register with a valid flag, loaded as
                                                                                         Table 15a gives. The queue still gives
                                                                                         up a word in its arrival cycle
11   mon_ready to u_seq.mon_data,        19     0.028    6, 37.1%      ec_seq.sv 839     None. The FIFO, the response slot and     0      0
     queue_count and                                                   to 905            the output registers placed together,
     queue_read_pointer                                                                  so that mon_ready reaches all three end
                                                                                         buses on one short route
12   u_fft.u_cmul?.p_* to u_fft.bf2i1    13     −0.055   26, 99.8%     ec_fft.sv 322,    None. The rounding constant 2^13 added    0      0
     and bf2i2 registers                                               477               in the multiplier's constant row, so
                                                                                         the product register holds the rounded
                                                                                         product
===  ==================================  =====  =======  ============  ================  ========================================  =====  ======

Rows 8 and 9 each add a cycle to every filter product, so lane 0's words
reach its queue at cycle 150 + 8s and lane 1's at 161 + 8s, and lane 1's
last Y bin is pushed at cycle 409 instead of 407. The loop of Table 3 grows
from 1,075 to 1,077 of the 1,152 cycles, which leaves 75. The write of
y_b[0] then falls at cycle 421, and the bound of section 9 on the last
sample of block b − 1 moves from cycle 418 to 420. The other rows take no
loop cycle. No row adds a register to the 4-cycle sample path. Row 7 moves
only the decode of the engine's write strobe to u_echo, and the write keeps
its cycle, so the free cycles of section 2.3 are unchanged.

Rows 5 and 8 lengthen the update pipeline. With row 8 each product reaches
the shift one cycle later, so the lane loads s_k at the end of offset 9 and
holds it at offsets 10 to 17. Loaded at offset 8 as now, s_k would be
replaced by s_{k+1} before the eighth product, and loaded at offset 10 the
first product would be scaled with s_{k−1}. ec_step's valid clears after
offset 8, so its shift output register must be loaded only with a valid
result, and it then holds s_k until the other lane's result 4 cycles later.
With rows 5 and 8 the weight reads move to offsets 10 to 17 and the writes
to 14 to 21, and lane 1's last weight write falls at cycle 93, 50 cycles
ahead of its filter pass.

Row 10 takes the queue's read multiplexer out of the path to the engine's
input. Each queue holds its oldest word in a head register with a valid
flag. The queue still gives up a word in the cycle in which it arrives, so
the engine reads the arrival register while the head register is empty.
Without that bypass every lane 1 word from bin 13 on would wait one cycle,
bin 63 would be pushed at 410 and the loop would take 1,078 cycles. The
bypass is selected by the head register's valid flag, so no decode of the
count stays in front of u_fft.input_*. Table 15a gives the head register in
every case. Every arriving word is still written to its entry
(section 2.6). A pop of the only word held in the cycle of an arrival does
not occur in the schedule with rows 8 and 9, but it does with row 10 alone
(lane 1's word 5 is popped at 207 as word 6 arrives) and after other shifts
of the lanes, and a head loaded from the entry there would take the word of
the previous pass.

Table 15a. Head register of a queue, row 10

=====================================  ================  ====================================
Cycle                                  Engine takes      Head register
=====================================  ================  ====================================
queue empty, arrival and pop           arrival register  stays empty
queue empty, arrival, no pop                             loads the arrival register
pop, next word in its entry            head register     loads that entry
pop of the only word, arrival          head register     loads the arrival register
pop of the only word, no arrival       head register     empties
no pop, queue not empty                                  holds
=====================================  ================  ====================================

Table 15b gives the reset of the new registers. Registers that hold only
data have none, because a valid flag or the fixed cycles of a pass qualify
them. Row 3's flags reset to the values that the decode gives for push 0,
because push_count resets to 0 and push 0 uses the flags before any push has
loaded them. Without that reset a start from all ones, or a reset in the
middle of a group, would start X_1 with a butterfly in the wrong mode, and
every bin of X_1 would be wrong. Every new flip-flop is a scan flip-flop in
the 8 chains, which then hold about (8,053 + 739) / 8 = 1,099 flip-flops
each.

Table 15b. Reset of the new registers

================  ==============================================  ==============================
Change            Registers                                       Reset
================  ==============================================  ==============================
rows 1 and 2      operand B and twiddle coefficients as digits    none
row 3             active and rotate flags of the butterflies      asynchronous, to the flags of
                                                                  push 0
row 4             request flags, in the lane and in the center    asynchronous, to 0
                  band
rows 5, 6, 8, 9   pipeline data                                   none
rows 5, 8, 9      a bit added to a valid chain                    asynchronous, to 0, as the
                                                                  rest of the chain
row 7             estimate write strobe                           asynchronous, to 0
row 10            head word                                       none
row 10            head valid                                      asynchronous, to empty
u_echo address    initialization address of u_echo                asynchronous, to 0
================  ==============================================  ==============================

The census timed the macro inputs with ideal clocks, as it timed register
inputs. Once the clock tree gives the macros the advance of section 6.2,
every macro input loses about 0.8 ns. An input in the census (slack below
0.503 ns) then falls below −0.297 ns, so row 7's 0.381 ns becomes about
−0.42 ns, and an input with an ideal slack up to 0.503 + 0.8 = 1.303 ns is
above 90% of the period. The six address inputs of u_echo that the
initialization pass drives are in the census outside Table 15 and would
fail. They take a change like row 7's: the address comes from a register of
its own beside u_echo's address multiplexer in ec_frame, loaded a cycle
ahead from the initialization count, so the clearing of u_echo keeps its
cycles. The census was then run again on the same placement with the advance
of 0.8 ns applied as a negative ideal latency at the memories' clock pins
(tools/path_census.tcl of commit 147f9a3). It counts the same 801 endpoints,
and its worst slack is −0.737 ns, at u_echo's A_MEN behind the
initialization count. The only memory inputs above the limit are u_echo's:
the 35 bits of A_BM behind row 7 (−0.419 ns), and A_ADDR (four bits, −0.674
ns), A_WEN (−0.533 ns) and A_MEN from the initialization count. No input of
u_err, u_state or a lane's memory is above the limit with the advance.

With those six, the proposals hold 737 of the 801 endpoints. The other 64
are in the packet decoder of ec_frame (31), the counters of ec_seq (14),
the engine's carry-propagate adds (11), the third stage of the step control
(5), the second stage of the lane product (2) and the path from ref_valid
to ref_ready (1). They get no stage in these proposals. The census with
the advance counts them as well, and each gets a stage or a written
reason.

Row 3 removes the decode but not the last butterfly and the saturation in
front of the engine's output register. If that path stays above the limit,
a register after the last butterfly costs one push of engine latency, which
is two loop cycles because both X and Y pass the engine on the loop.

Row 11 gets no register, because the handshake of the monitor port needs
mon_ready in the same cycle at all three of the row's end buses: the hold
multiplexer of u_seq.mon_data, and the monitor FIFO's queue_count and
queue_read_pointer, which take the pop. The FIFO, the response slot and the
output registers are therefore placed together at the north edge of the
center band, below the channel of the upper inner row nearest the north
pins, so that mon_ready reaches all three on one short route. It arrives
3.9 ns into the cycle, which leaves 6.510 − 3.9 = 2.610 ns below the census
limit for that route and the logic at each end bus, setup included. Placing
only the output registers at the north pins would leave the FIFO's registers
in the center band and make the FIFO's read multiplexer drive the hold
multiplexer across lane 1's band, a crossing with logic at both ends, which
section 6.4 excludes. A registered crossing in front of the FIFO would move
the port timing of the interface specification, sections 5.3 and 5.4.

Together the rows and the initialization address add 739 flip-flops, 9.2%
of the 8,053 of Table 9a. The change of Table 9a cost 77,614 um2 for 1,543
flip-flops, about 50.3 um2 for each flip-flop with its logic, so the rows
add about 37,200 um2. Added to the 1,122,499 um2 placed in ec_full
(section 7), that takes ec_full from 45.8% to about 47.4% of its
2,448,223 um2 of core less macros, and ec_cut, with the same cells, from
54.4% to about 56.2% of its 2,063,823 um2, above its target of 55% before
repair and the clock tree. The placement that checks the rows places both
outlines.

The built change restates the figures of Table 15c in this specification,
in the interface specification and in the reference model's stimulus rule.
It also gives Table 3a a row for the head registers' clock gates, which the
gating assertion then checks, and redoes the argument of section 11 for the
surviving mutant of queue entry 7 against the head register's loads. The
bound of 499 on the first sample of a block stays, now 16 cycles after the
estimate is complete. Table 13 and section 4.1 of the interface
specification take the loop that the workload run measures.

Table 15c. Figures that the rows move

==============================  ===================================  ======================  ======================
Figure                          Stated in                            Now                     With the rows
==============================  ===================================  ======================  ======================
step shift in the lane          section 2.2, Table 2a                loaded at offset 8,     loaded at offset 9,
                                                                     held 9 to 16            held 10 to 17
weight reads, writes in a slot  Table 2a                             8 to 15, 12 to 19       10 to 17, 14 to 21
update weight reads             Table 6                              396 to 75 (lane 1:      398 to 77 (410 to 89)
                                                                     408 to 87)
update weight writes            Table 6                              400 to 79 (412 to 91)   402 to 81 (414 to 93)
last weight writes              sections 2.1 and 2.2, Table 2        79 and 91               81 and 93
queue arrivals                  sections 2.2 and 2.6, Table 3a       148 + 8s, 159 + 8s      150 + 8s, 161 + 8s
words queued at most            section 2.2                          12, 7 + 5               11, 6 + 5
last Y push (bin 63)            section 2.2, Table 2                 407                     409
Y pushes, zero flush            Table 2, section 2.4                 196 to 407,             196 to 409,
                                                                     408 to 535              410 to 537
y writes to u_echo              Tables 2 and 6                       odd cycles 419 to 481   odd cycles 421 to 483
y complete, ahead of its block  section 2.4, interface section 2     481, 95 cycles          483, 93 cycles
loop events                     Table 3 (last weight write, last Y   667, 983, 1,057         669, 985, 1,059
                                push, last y word)
loop, cycles left of 1,152      section 2.5, interface section 4.1   1,075, 77               1,077, 75
y_b[0] written                  section 9, interface section 2       419                     421
last sample of block b − 1      section 9, interface section 2,      418 or later            420 or later
                                reference model
LOOP_CYCLES written, visible    interface section 4.1 and Table 8    481, 482                483, 484
lane product                    section 6.1                          21 rows, 3 stages       19 rows, 4 stages
scan chain length               section 8.5                          about 1,007             about 1,100
==============================  ===================================  ======================  ======================

Run R17 placed and routed the rows of sections 11.2 and 11.3 (netlist of
commit 1d11926) in ec_full. Its placement census counts 578 endpoints
above 90% of the period, worst −0.719 ns, and the census of the netlist
of commit a2cae19, with the last registered controls of section 11.3,
486, worst −0.627 ns. R17's routed layout reads −0.661 ns on 49 endpoints
at sign-off, against R16's −2.050 ns on 187, and its equivalence and
final gate simulation pass (runs/r17_pipeline_and_density.rst).

11.2 Lane pipeline stages
-------------------------

Rows 5, 6, 8 and 9 of Table 15 are built. The reason for each is the census
of run R16's placement (tools/path_census.tcl), which was taken again with
the macro clock advance and gives the same worst slack for these four rows
as Table 15. Table 15d gives each change with its flip-flops, counted from
the RTL, and the loop cycles that it adds. It also gives the endpoints of
each row above 90% of the period, with the worst slack, in the census of
Table 15 and in the census of a placement of the changed RTL, which is
described below.

Table 15d. Lane pipeline stages as built

===  ==========================================  ===========  ======  ===========  ===========
Row  Change                                      Flip-flops,  Loop    Census of    Placement
                                                 Table 15,    cycles  Table 15,    of 2ca0122,
                                                 built                ends, slack  ends, slack
                                                                      (ns)         (ns)
===  ==========================================  ===========  ======  ===========  ===========
5    update product registered after its shift,  154, 154     0       55, −0.266   2, 0.158
     clamped in the next cycle, update weight
     reads issued one cycle after their decode
6    update weight add split at bit 14, the low  44, 44       0       25, −0.526   68, −0.438
     half and its carry registered, the high
     half added in the saturation stage
8    lane product's carry-propagate add in two   276, 276     1       34, −0.312   17, −0.481
     stages, the low 22 bits and their carry
     first, update weight reads one cycle later
     again
9    filter accumulator in three parts of 15     110, 108     1       48, −0.061   33, −0.368
     bits, the rounded sum registered before
     the saturation of the estimate word
===  ==========================================  ===========  ======  ===========  ===========

The product of each lane now leaves its multiplier one cycle later, at offsets
10 to 17 of an update slot, so the lane loads s_k at the end of offset 9. In
the cycle in which a product arrives it is shifted into a register and its
weight is read. The shifted product is clamped in the next cycle, and the
weight add takes the two cycles after that, so every weight is still written 4
cycles after its read, at offsets 14 to 21. The lane decodes each update
weight read at its old offset and issues it from a delay of two registers, so
the update pass keeps its 264 ticks and the busy flags keep the clock of
ec_step in cycles 389 to 664 (Table 3a). ec_step loads its shift register only
with a valid result, through a clock gate of its own, so s_k stays there from
offset 8 until the other lane's result 4 cycles later. The gate keeps a hold
multiplexer off the step control's longest path. The fourth stage of ec_cmul
is a parameter value (STAGES = 4) taken by the lanes only, so the engine's
twiddle multipliers keep two stages.

In the filter pass the fourth product stage and the rounding register add a
cycle each to every word. The accumulator holds bits 0 to 14, 15 to 29 and 30
to 44 of the 45-bit sum, with the carry out of each of the two lower parts
held for a cycle. The rounding stage adds the two pending carries and the
rounding constant to the upper two parts, which is exact because the lowest
part lies below the rounding bit, and registers the sum. The saturation to
16 bits follows in the estimate word register. The words reach the queues at
150 + 8s and 161 + 8s, bin 63 is pushed at cycle 409, y_{p+1} is complete at
483 and the loop takes 1,077 cycles. The figures of Table 15c that these
rows move are restated in sections 2, 6.1, 9 and 10 and in the interface
specification. In the reference model, Y_DONE_CYCLE and Y_FIRST_CYCLE are
483 and 421 and the margin between a complete estimate and its first sample
is 16 cycles, so the model rejects a last sample of block b − 1 before cycle
420 of period b − 1 and keeps the bound of 499 on the first sample of block
b. The cases of the twelve runs were written again (make cases). Only the
loop time changed, by 2 cycles, in the monitor headers and in the read
responses of LOOP_CYCLES.

The path from u_step.pair_e_1 to u_step.shift (5 endpoints, −0.412 ns, 31
cells deep, in the census with the advance) gets no stage. The loop would
allow one, because a fourth stage of ec_step would put s_k into its output
register at offset 9, the cycle in which the lane now loads it. ec_seq,
however, puts ratio_k and s_k of lane 1's bins into the monitor frame in the
cycle in which ec_step's result becomes valid, so a stage on the shift alone
would move the ratio words one cycle later at the monitor port (interface
specification, section 5.3). A stage on the whole result would also move the
power write to u_state, which takes the powers from the same output registers
at offset 8. The path could be shortened without a stage by forming the
carry into bit 15 of each total in the second stage. Section 11.5 gives the
change that was built.

The argument of section 11 for the surviving mutant of entry 7 of lane 0's
queue holds with the new arrivals. Lane 0's words 7, 15, 23 and 31 arrive at
206, 270, 334 and 398 and leave at 210, 274, 338 and 402, each before the
lane's next word arrives 8 cycles after it. An entry 7 that is loaded in
every cycle therefore holds the right word whenever the engine takes it.

A placement of this RTL in ec_full (make place on commit 2ca0122, the flow as
committed) puts cells on 46.3% of the core less the macros and passes the
flow's floorplan checks. Its census, with the macro clock advance, counts 755
endpoints above 90% of the period, against 801 in the census of Table 15. Of
row 6's endpoints there, 7 end at the low half of the weight add (from
u_lane?.u_wgt_?.rd_data, −0.438 ns) and 61 at the saturation stage, which
now holds the high half's add (from scaled_high_* and weight_high_*,
−0.403 ns). Row 8 leaves 8 at the low part of the product's add (−0.374 ns)
and 9 at the high part (−0.481 ns), and row 9 leaves 14 at the accumulator
(−0.328 ns) and 19 at the rounding register (−0.368 ns). Row 5 leaves 2 at
the shift (0.158 ns), and the path from pair_e_1 to shift of the step control
has 5 endpoints at −0.544 ns.

Only row 5 takes most of its endpoints below the limit. The split adds of
rows 6, 8 and 9 are still 17 to 27 cells deep, mostly ripple chains of
AND-OR-invert cells (u_lane1.u_wgt_q.rd_data to sum_low_im, an add of 14
bits, is 17 cells and −0.438 ns), and the saturation stage of row 6 now holds
an add as well. In the synthesis log, ABC's mapping puts the block at
9,710 ps before its buffering and sizing bring it to 4,776 ps, and a
synthesis of the same commit with the target lowered from 5,733 to 4,533 ps
(ABC_MARGIN = 2.7) mapped the same 48,852 gates. The mapping, not the target,
therefore sets these chains. The two lanes hold the same logic and differ by
up to 0.74 ns on one path (middle_im to rounded_im, −0.368 and 0.368 ns). The
paths of these rows depend on how synthesis maps the adders more than on
where the stages cut them. The placement of the same RTL with the hold
multiplexer in ec_step (commit df87ec8) gave −0.713 ns from pair_e_1 to
shift.

Table 15e gives the verification of the changed RTL at commit 2ca0122.

Table 15e. Verification of the lane pipeline stages

===================================  ========================================
Check                                Result
===================================  ========================================
reference model and cases            pass, ERLE of the last 100 blocks
(make check-model check-cases)       20.5 dB
testbench, twelve runs               all pass, loop_cycles 1,077, latency 4,
(sign-off bench group)               spread 0, 18 cycles a sample
unit testbenches (tb/unit/run.sh)    17 of 17 pass
coverage group                       100% of lines (1,236), 99.32% of
                                     branches (580 of 584, the same four
                                     branches as before), no exclusion
mutants group                        30 of 30 caught, one more proved
                                     equivalent, and 18 of 20 in control
                                     logic, with the two survivors of
                                     section 11
gating assertion (make gating)       fails in all twelve runs, on the queue
                                     entry loads only, because it expects the
                                     arrivals at 148 + 8s. With 150 + 8s in
                                     a copy of the assertion all twelve runs
                                     pass, and so do its three bad inputs
four-state check (make xcheck)       pass
gate simulation group, synthesis     all twelve runs pass, each from three
netlist                              random start states and from all ones
flat synthesis (make synth)          57,549 logic cells, 8,635 flip-flops,
                                     1,615,218 um2 with the macros, against
                                     57,781, 8,053 and 1,592,152 in Table 9a
===================================  ========================================

The multiplier's unit testbench runs the lanes' 24-by-17 product with four
stages, and a 4-by-3 product with four stages exhaustively. The step
control's unit testbench checks that the shift holds between results, and it
fails on the previous ec_step. The synthesis adds 582 flip-flops, the sum of
Table 15d, and 23,066 um2. The logic cell count moves with ABC's choices: the
same rows with the hold multiplexer in ec_step gave 57,923 cells. The
equivalence group and the half of the gate simulation group that runs on the
final netlist need a layout of this RTL and were not run, and ec_cut was not
placed.

11.3 Decoded and registered controls
------------------------------------

Rows 1, 2, 3, 4, 7, 10 and 12 of Table 15 are built, together with the
initialization inputs of u_echo and the packet decoder of ec_frame, which
the census taken again with the macro clock advance puts above the limit.
Each change takes a decode, a select or a recoding out of a long path by
forming it one cycle earlier into a register of its own. None of them moves
a cycle of the schedule or of a port, so the loop stays at 1,075 cycles and
the reference model and its cases are unchanged. The reason of each change
is the census of run R16's placement with the advance (tools/path_census.tcl).
Placements of the changed RTL then put the initialization inputs of u_ring
and u_state and two more decodes in front of the engine's input above the
limit, and they take changes of the same kind. Table 15f gives the slack of
each reason with the flip-flops of each change, counted from the RTL and in
the flat synthesis.

Table 15f. Decoded and registered controls as built

================  =========================================  =======  ===========
Change            Built                                      Slack    Flip-flops,
                                                             (ns)     RTL,
                                                                      synthesis
================  =========================================  =======  ===========
row 1             operand B held as eight Booth digits of    −0.409   28, 30
                  three bits a part, conjugated by the
                  digits' signs, lane tree of 19 rows
row 2             twiddle tables generated as Booth digits   −0.101   32, 10
row 3             butterfly flags decoded for the next push  −0.196   18, 17
                  and registered, one copy a part
row 4             one registered spectrum flag a lane,       0.049    5, 3
                  registered again in the center band,
                  one copy for ec_step and one for the
                  memories
row 7             estimate write strobe of u_echo            −0.419   1, 1
                  registered in ec_seq
row 10            head register and valid flag in each       −0.058   66, 66
                  queue, bypass selected by the flag
engine input      source and direction of the input word     −0.258   6, 6
                  registered in ec_seq, first word of a
                  transform flagged in ec_fft
row 12            rounding constant in the multiplier's      −0.055   0, 0
                  constant row
u_echo clearing   address and write flag of the clearing     −0.737   7, 7
                  from registers in ec_frame
u_ring, u_err     address and write flag of the clearing     −0.766   16, 16
and u_state       from counters of their own
clearing
packet decoder    ALIGN and BULK_DELAY writes decoded and    −0.139   11, 11
                  the delay clamped on acceptance
reference ready   next ready formed for both cases, no       −0.187   0, 0
                  stage
================  =========================================  =======  ===========

ec_cmul takes operand B as radix-4 Booth digits of three bits {negative,
two, one}, BW / 2 digits a part. Eight digits hold any 16-bit value and its
negation, which is all that operand B carries: the reference spectrum, and
its conjugate in the update pass, where −32768 becomes +32768. Each lane
recodes the spectrum word in front of operand B, and the update pass inverts
the sign bit of every digit of the imaginary part instead of negating 17
bits. The negation leaves the path from operand_b_source, and the recoding
leaves the first stage of the product, whose tree now has 2 × 8 + 3 = 19
rows and ends its first stage with 6 rows instead of 7 (section 6.1), 24
flip-flops fewer after synthesis. tools/twiddle_table.py writes each
twiddle coefficient as eight digits, one octal digit each, with its value
beside it, and its check in the unit testbench script compares the tables
in ec_fft.sv with it. A parameter of ec_cmul, ROUNDING, is added in the
constant row. The engine's two multipliers set it to 2^13, so their product
registers hold the rounded products and the butterflies of stages 1 and 2
take them without an adder.

The nine active and rotate flags of the engine's six butterflies are
decoded from the next push count and loaded with the count, so they always
equal the decode of the current count, which an assertion in ec_fft checks
in every cycle. They reset asynchronously to the flags of push 0 (Table
15b). Because that reset value is not all zeros, the engine's control clock
gate is now also open while the reset is asserted, as section 5 requires of
the gates in front of flip-flops with reset. Without it, a reset that was
already low as clk started left the flags at their start values in the
testbench. The copy of the imaginary part is stored inverted, because the
flat synthesis merges flip-flops that hold the same value. The real copy of
the last butterfly's active flag holds the same value as bit 0 of the push
count and is merged with it.

Each lane sends spectrum_request, one registered flag that is set in the
cycles of its step request, error write or state write (Table 8a), and the
center band registers it again. Lane 1's copy selects the spectrum word for
ec_step and for the upper halves of u_err and u_state, in place of the OR of
lane 1's three requests. An assertion compares both copies with the three
requests. Lane 0's flag selects nothing, so synthesis removes it. A
placement of this RTL (commit e8658ac) still put the flag's path at
−0.124 ns, mostly in the buffers of its 64 loads, so ec_step and the two
memories now take the word through multiplexers of their own, each with its
own copy of the flag. The memories' copy is stored inverted to keep
synthesis from merging it.

ec_seq decodes the estimate write strobe of u_echo in the cycle of the
engine's push, from the push index, and registers it, as it already did the
spectrum strobes. Push n puts out storage position n − 73, whose bit 0 is
bit 5 of the bin, so the even pushes 266 to 328 write u_echo. The engine's
bin then no longer reaches the mask and enables of u_echo, and the write
keeps its cycle. The clearing of u_echo takes its address and write flag
from registers of its own in ec_frame, beside the memory's selects, which
load the values of the next initialization count in every cycle, so the
clearing keeps its cycles 2 to 65. The address resets to 0 as Table 15b
gives, and the flag to 1, its value for count 0. The flag also replaces
init_active in the rule that gives the sample path the free cycles of
u_echo, which changes nothing, because no sample access can be pending
before the initialization pass ends. An assertion compares both registers
with the count in every cycle. The placement of this RTL (commit c7e7e09,
make place) put the count's paths to u_ring (A_MEN −0.766 ns, A_REN
−0.440 ns) and u_state (A_ADDR −0.592 ns) above the limit as well. u_ring,
and u_err with u_state, now take their clearing from a counter of their own
beside their selects, which runs with the initialization count from reset
and which assertions compare with it. These count on their own because the
flat synthesis merged registers loaded from the count with those of u_echo,
which would have left one set of registers for four memories.

Each queue holds its oldest word in a head register with a valid flag,
loaded in the six cases of Table 15a, and the engine's input takes the head
register while the flag is set and the arrival register otherwise. The head
register has its own clock gate, whose loads are given in section 2.6 and
Table 3a. The case of review finding RS-1, a pop of the only word in the
cycle of an arrival, occurs once a period in the schedule of this branch
(lane 1's word 5 is taken at 207 as word 6 arrives), so every run passes
through it. An assertion checks in every cycle that the flag is set exactly
while an entry holds a word, and that the head register then holds the
oldest entry. With rows 8 and 9 of section 11.2, a trial merge of the two
changes loads lane 0's head register at 150 + 8s for s = 0 and 8 to 31 and
at 196 to 208 (even), and lane 1's at 161 and at 197 to 205 (odd), 32 and 6
loads a period, and the case of RS-1 no longer occurs. The argument of
section 11 for the surviving mutant of queue entry 7 also holds with the
head register. The head register is loaded from entry 7 only when lane 0's
word 6 is taken while word 7 waits (cycle 208), and word 7 is still in the
arrival register then (204 to 211), so an entry 7 that is loaded in every
cycle holds the right word. The twelve runs pass with that mutant in a copy
of the RTL.

The placements of this RTL showed two more decodes in front of
u_fft.input_*. The sequencer's push index selects the source of the word
and the direction of the transform (−0.258 ns on commit 6d6440a), and the
engine's push count flags the first word of a transform for the input swap
(−0.032 ns on commit e8658ac). ec_seq now decodes the source and the
direction for the index of the next cycle and registers them, and ec_fft
flags the first word from a register loaded with the count and reset to the
flag of push 0. Assertions compare each register with the decode that it
replaces.

ec_frame decodes an accepted ALIGN or BULK_DELAY write in the cycle of its
acceptance and registers both flags, and the bulk delay clamped to 256,
beside the reference word. ec_seq takes the bulk delay write from these
registers, and the ring's head and base take the ALIGN flag, so the 24-bit
adders of the ring's window, limits and head start at registers. Every
register keeps its cycle, and assertions compare the flags with the decode
of the reference word that they replace.

Four groups of R16's census get no stage:

* The last butterfly, the saturation and the inverse swap of the engine stay
  in front of its output registers. Row 3 gains 0.364 ns on this path in
  the synthesized netlist (Table 15g), against 0.699 ns by which the census
  put it above the limit, and the placements of this RTL still put it above
  the limit, at −0.085 to 0.013 ns (Table 15h). A register after the last
  butterfly would cost one push of engine latency, which is two loop
  cycles, and is not built.
* u_frame.head to head (−0.028 ns) is the 24-bit increment of the reference
  sample count. The count enters the ready margin and the ring's write slot
  in the next cycle, so a stage would move ref_ready at the port.
* packet_q to base and head_visible (0.080 and 0.120 ns) is the adder of the
  ALIGN number, which takes the receive count of the cycle in which the
  ALIGN is decoded. Its select is now a register.
* ref_valid to ref_ready (−0.187 ns). The ready of the next cycle depends on
  whether a word is accepted in this one, so a stage would move ref_ready
  by a cycle at the port (interface specification, section 3.3). The next
  ready is now formed for a cycle without and with an accepted word, both
  kept as nets, and ref_valid only selects between them. Yosys proves the
  new ec_frame equivalent to the previous one (equiv_simple, clock gates
  modelled as open).

Table 15g gives the worst slack of each changed group in the flat synthesis
of the RTL before (commit 147f9a3) and after the change (commit 412e853),
timed with OpenSTA at the slow corner with ideal clocks, a setup
uncertainty of 0.22 ns, no wires and no derate, and the reference inputs
3.6 ns into the cycle. These figures rank the changes only.

Table 15g. Worst slack at synthesis, without wires

==========================================  ========  ========
Group                                       Before    After
                                            (ns)      (ns)
==========================================  ========  ========
u_lane?.operand_b_* to partial_*            3.670     3.915
u_lane?.operand_b_source to operand_b_*     3.330     5.217
u_fft.coefficient?_* to u_cmul?.sum, carry  2.460     2.684
any register to u_fft.out_*                 1.928     2.292
any register to the butterfly registers     1.947     2.946
any register to u_step.partial_x_0          3.379     3.567
u_fft.out_bin to u_echo                     3.851     6.772
u_seq.init_count to u_echo                  4.005     no path
u_queue? to u_fft.input_*                   4.648     5.125
u_fft.u_cmul?.p_* to bf2i1, bf2i2           2.365     2.974
any register to u_frame.window_armed        1.376     3.558
any register to u_frame.limit_armed         1.616     3.586
ref_valid to u_frame.ref_ready              1.398     2.886
==========================================  ========  ========

The RTL of this change was placed in ec_full with the committed flow four
times, at commits c7e7e09, 6d6440a, e8658ac and ab0f1d4 (make place, three
threads), and the census was taken on each placement with the advance. The
flow's checks of every placement pass, and the utilization is 44.4% to
44.7%. Each of the first three placements gave the reason of a change
described above. Table 15h sets the groups of this change in R16's census
and in the four placements side by side.

Table 15h. Census of the changed groups, endpoints and worst slack (ns)

=================================  ============  ============  ============  ============  ============
Group, start bus to end bus        R16           c7e7e09       6d6440a       e8658ac       ab0f1d4
=================================  ============  ============  ============  ============  ============
operand_b_* to partial_*           186, −0.409   36, −0.031    50, −0.317    19, −0.071    20, −0.139
operand_b_source to operand_b_*    8, −0.082     5, −0.018     1, 0.401      16, 0.022     11, 0.012
coefficient?_* to sum_*, carry_*   139, −0.101   48, −0.043    21, 0.015     84, −0.066    91, −0.087
push count or flags to out_*       30, −0.196    30, −0.046    30, 0.013     30, −0.085    30, −0.040
push count or flags to other       55, −0.112    24, −0.030    3, −0.002     17, −0.021    8, −0.036
butterfly registers
request flag to partial_x_0        64, 0.049     28, 0.061     35, −0.021    12, −0.124    5, −0.026
request_spectrum to partial_x_0    none          none          none          none          71, −0.314
u_fft.out_bin to u_echo            35, −0.419    none          none          none          none
init_count to the memories         6, −0.737     6, −0.766     none          none          none
any register to u_fft.input_*      20, −0.058    20, 0.080     26, −0.258    32, −0.032    none
u_cmul?.p_* to bf2i1, bf2i2        13, −0.055    none          none          1, 0.413      none
packet to window_armed,            13, −0.139    1, 0.502      10, −0.039    5, 0.159      5, 0.013
limit_armed
packet_q to base, head,            13, 0.080     2, 0.412      1, 0.463      2, 0.201      31, −0.562
head_visible
ref_valid to ref_ready             1, −0.187     none          none          none          none
all endpoints, worst               801, −0.737   486, −1.383   516, −1.178   552, −0.765   603, −1.959
=================================  ============  ============  ============  ============  ============

Rows 7 and 12, the clearing of the memories, the engine's input and the
reference ready leave the census. Rows 1 and 2 and the row 3 paths into the
butterflies keep fewer endpoints (20 of 186, 91 of 139 and 8 of 55 in the
last placement). The worst slack of every
placement lies in the lane paths of rows 8 and 9, which this change does not
build. The placements also show how far a group moves between runs of the
same flow. packet_q to base, head and head_visible went from 0.201 to
−0.562 ns between the last two placements, although ec_frame did not
change between them, and the data path from the center band's spectrum
registers to ec_step, untouched by row 4, entered the census at −0.314 ns in
the last one. A single placement therefore does not show whether a group of
a few tenths of a nanosecond is below the limit. In the last placement these
groups of this change stay above it:

* Row 1, 20 endpoints at −0.139 ns, the Booth row select and three levels
  of 3:2 compression in the first stage of the lane product. The second
  stage has slack to spare (Table 15g). Splitting the tree one level earlier
  would balance them, but the register would hold 9 rows instead of 6,
  about 250 flip-flops more in each lane, and it is not built.
* Row 2, 91 endpoints at −0.087 ns, the first stage of the twiddle product.
* Row 3, 30 endpoints at −0.040 ns, the path through the last butterfly.
* Row 4, 5 endpoints at −0.026 ns, and the spectrum registers' path to
  ec_step at −0.314 ns.
* The packet decoder, 5 endpoints at 0.013 ns, the subtraction of the bulk
  delay from the limit behind its register, and the adder of the ALIGN
  number at −0.562 ns.

Table 15i gives the verification of the changed RTL.

Table 15i. Verification of the decoded and registered controls

===================================  ========================================
Check                                Result
===================================  ========================================
reference model and cases            pass, cases unchanged
(make check-model check-cases)
testbench, twelve runs               all pass, loop_cycles 1,075, latency 4,
(sign-off bench group)               spread 0, 18 cycles a sample
unit testbenches (tb/unit/run.sh)    20 of 20 pass
coverage group                       100% of lines (1,323), 99.35% of
                                     branches (610 of 614, the same four
                                     branches as before), no exclusion
mutants group                        29 of 30 caught, and 19 of 20 in
                                     control logic, with the survivor of
                                     section 11 (queue entry 7) and one in
                                     the clearing of u_ring
gating assertion (make gating)       all twelve runs pass, without a check
                                     of the head registers
four-state check (make xcheck)       pass
engine fill proof (make fill-proof)  pass
gate simulation group, synthesis     all twelve runs pass, each from three
netlist                              random start states and from all ones
flat synthesis (make synth)          57,794 logic cells, 8,185 flip-flops,
                                     1,594,111 um2 with the macros, against
                                     57,781, 8,053 and 1,592,152 in Table 9a
placement, ec_full (make place)      flow and plan checks pass, 44.7% of
                                     the core less macros, census in
                                     Table 15h
===================================  ========================================

The multiplier's unit testbench drives operand B as digits, negated in half
of the products, with −32768 among its extreme values, and runs one
exhaustive size and both twiddle sizes with a rounding constant. A new unit
testbench of ec_queue compares the head with a reference queue in random
traffic that reaches every case of Table 15a, and it fails on a corrupted
expectation and on a head register that is loaded from the entry in the case
of RS-1. The flat synthesis adds 132 flip-flops and 13 logic cells.

The mutants group was run three times. On commit 8ea075b it caught 30 of
30 and 19 of 20 in control logic, the one survivor being queue entry 7. On
commit 6d6440a and on the final RTL (commit ab0f1d4) mutants of the new
clearing logic survive as well: u_ring's clearing flag without its reset in
both runs, and bit 9 of the zero written to u_err in the clearing in the
first of them. Neither can reach a port. A ring word is read only once a sample has
written it, and a read out of range gives zero, so what the clearing leaves
in u_ring is never seen. The lower half of u_err holds E, which the engine
writes in every period before the update pass reads it. The testbench
passes both when the RTL's own assertions are left out. The clearing checker
of section 10 fails on each of them, written into a copy of the RTL (``make
clearing-bad``), so they are answered by that check and no longer stand as
misses of the block's verification. The gating assertion checks the head
registers' gates against Table 3a since the testbench of commit 9c2554a. The
equivalence group and the half of the gate simulation group that runs on the
final netlist need a layout of this RTL and were not run, and ec_cut was not
placed.

11.4 LOOP_CYCLES at the sample rule's edge
------------------------------------------

The case loop_edge failed on the RTL of commit 9c2554a. Header 1 of frame 3
(monitor word 199) carried a loop of 63 cycles for block 1, where the model
gives 1,077, and every other word compared exactly. Block 3 ends in the cycle
before y_4[0] is written, which the interface specification allows (section 2).
ec_seq kept the time of each block's last sample in one register for each block
parity and measured the loop of block p − 2 at the last estimate word of period
p from the register of that parity. Block p can end from cycle 420 of period p,
so block 3's time replaced block 1's before the measurement at cycle 483, and
the loop read 483 − 420 = 63. At 18-cycle intervals block p ends at cycle 558,
after the measurement, so none of the twelve sign-off runs reached the fault.
The interface specification (section 4.1) and the model both define the loop by
block number, so only the RTL changed.

Commit d30dc68 copied the time of block p − 2 from its parity's register at the
start of period p, while the count still held p − 1. Section 11.6 replaces that
measurement.

Table 15j compares the checks before and after the fix.

Table 15j. Verification of the loop time fix

===================================  ====================  ==========================
Check                                Commit 9c2554a        Commit d30dc68
===================================  ====================  ==========================
case loop_edge (make loop-edge)      fails, LOOP_CYCLES    passes, 1,077
                                     63 against 1,077
loop_edge on a copy with the old     not run               fails at monitor word 199
measurement (make loop-edge-bad)
reference model and cases            not run               pass, cases unchanged
(make check-model check-cases)
testbench, twelve runs               not run               all pass, loop_cycles 1,077,
(sign-off bench group)                                     latency 4, spread 0, 18
                                                           cycles a sample
unit testbenches (tb/unit/run.sh)    not run               24 of 24 pass
gating assertion (make gating)       not run               all twelve runs pass, head
                                                           registers checked
four-state check (make xcheck)       not run               pass
engine fill proof (make fill-proof)  not run               pass
coverage group                       not run               100% of lines (1,371),
                                                           99.35% of branches (616
                                                           of 620), no exclusion
mutants group                        not run               29 of 30, and 19 of 20 in
                                                           control logic
flat synthesis (make synth)          57,295 logic cells,   57,463 logic cells, 8,780
                                     8,763 flip-flops,     flip-flops, 1,615,956 um2
                                     1,614,679 um2
===================================  ====================  ==========================

The two surviving mutants are those of section 11.3, u_ring's clearing flag
without its reset and the clock-gate enable of lane 0's queue entry 7 stuck
at 1. The gate simulation and equivalence groups were not run, and no
layout of this RTL exists.

11.5 Step control, stage 3
--------------------------

Run R18 (RTL of commit d30dc68, ec_full after the clock tree) has its worst
setup path in the third stage of ec_step, from u_step.pair_x_1[59] to
u_step.shift[0], at −1.124 ns at the slow corner and 35 cells deep. The
census of a placement of ec_full with the RTL of commit 9c2554a, whose
ec_step is that of d30dc68 (tools/path_census.tcl with the macro clock
advance), puts that path at −0.627 ns, its worst endpoint, with 486
endpoints above the limit. Stage 3 held the 32-bit add of the carry-save
pair, the leading one of the total's bits 30:15, a second 32-bit add for
the saturation test, the ratio subtract, the clamps and the case select. A
register stage would move the ratio words at the monitor port or the power
write to u_state (section 11.2), so the change keeps every cycle of every
output.

Stage 2 now ends in the 32-bit add of the pair and registers the total's
bits 31:15 and the limit's bits 19:3, 34 bits for each power instead of 84.
Stage 3 adds these 17 bits for the saturation test without the carry from
bits 14:0, which changes the sign only for a power less than 2^15 below
2^28, where the total's bits 30:15 equal the saturated value anyway. The
leading one is searched as a tree of halves, because the scan from bit 1 up
was mapped as a chain of 14 gates. The shift is found for each of the four
saturation cases and the two tests select one, and the ratio's comparisons
with the bounds less msb floor are signs of three-input sums whose offsets
come from stage 2. The saturated value (65535 + 7P) >> 3 is formed as
P + (~P >> 3), one 16-bit add instead of a subtract and an add in series.

tests/formal/ec_step_stage3.sh (make step-proof) proves the new ec_step
equal to a copy of the module of commit d30dc68: out_valid in every cycle
from reset, and px_new, pe_new, ratio and shift from the third clock edge
on, for every input sequence (k-induction of four steps, smtbmc with z3,
83 s). Its bad input, a saturation test that reads the bit below the sign,
fails at step 3 on an output (make step-proof-bad). The proof also showed
the carry from bits 14:0 to be redundant: a copy that took the other
power's carry passed it.

Table 15k gives the worst path of each stage in ec_step synthesized alone
(flat, the flow's mapping script, OpenSTA at the slow corner with ideal
clocks, 0.22 ns uncertainty and no wires) and in the placements of ec_full
(make place, three threads). Cells are counted with the start flip-flop
and any buffers. The placement figures under d30dc68 are those of the
census quoted above, on the RTL of 9c2554a. Commits 3c07dfb and 13800dc are
the steps of the change, 9baf59e its end. 3c07dfb had neither the tree nor
the single add of the saturated value and kept the carry from bits 14:0.

Table 15k. Worst path of stages 2 and 3 of ec_step, slack or arrival (ns)

=====================================  =================  =================  =================  =================
Path                                   d30dc68            3c07dfb            13800dc            9baf59e
=====================================  =================  =================  =================  =================
synthesis alone, stage 2, arrival      3.234, 24 cells    3.143, 21 cells    2.916, 17 cells    2.780, 17 cells
synthesis alone, stage 3, arrival      4.259, 32 cells    3.551, 29 cells    3.401, 26 cells    3.469, 29 cells
placement, partial_x_0 to stage 2      1.275, 10 cells    −0.491, 22 cells   0.060, 15 cells    −0.005, 20 cells
registers, slack
placement, px_old_0 to the saturated   0.183, 25 cells    0.803, 20 cells    −0.087, 25 cells   0.728, 17 cells
leading one, slack
placement, stage 2 registers to        −0.627, 37 cells   −0.026, 34 cells   −0.084, 31 cells   −0.036, 27 cells
shift, slack
placement, census worst and            −0.627, 486        −1.290, 605        −0.797, 488        −0.737, 372
endpoints above the limit
=====================================  =================  =================  =================  =================

In the census of 9baf59e, stages 2 and 3 of the step control keep 18
endpoints above the limit: 5 at shift from total_x_1 (−0.036 ns, 23 logic
cells), 6 at total_x_1 (−0.005 ns) and 7 at total_e_1 (−0.004 ns). The
step control's worst path gains 0.59 ns against d30dc68's and stays 0.54 ns
short of the limit. Stage 2 now carries as much of the work as stage 3, so
a further gain needs the step control's cells placed closer together or a
shorter square tree, not another move between the stages. A single
placement does not settle a few tenths of a nanosecond here either: the
path from partial_e_0 to total_e_1, which 9baf59e did not change, had
1.366 ns of slack in the placement of 13800dc and −0.004 ns in that of
9baf59e. The worst endpoint of the census lies in the lanes
(u_lane?.u_cmul.p_* to middle_carry_*).

Table 15l gives the verification of the changed RTL.

Table 15l. Verification of the shortened stage 3

===================================  ========================================
Check                                Result
===================================  ========================================
equivalence proof (make step-proof)  pass, 30 assertions, 83 s
bad input (make step-proof-bad)      fails at step 3 on ratio, 55 s
reference model and cases            pass, cases unchanged
(make check-model check-cases)
unit testbenches (tb/unit/run.sh)    24 of 24 pass
testbench, twelve runs               all pass, loop_cycles 1,077, latency 4,
(sign-off bench group)               spread 0, 18 cycles a sample
gating assertion (make gating)       all twelve runs pass, 355 periods,
                                     11,250 estimate writes
four-state check (make xcheck)       pass
coverage group                       100% of lines (1,399), 99.37% of
                                     branches (626 of 630, the same four
                                     branches as before), no exclusion
mutants group                        29 of 30, and 19 of 20 in control
                                     logic, with the survivors of section
                                     11.4
flat synthesis (make synth)          60,909 logic cells, 8,688 flip-flops,
                                     1,640,022 um2, against 57,463, 8,780
                                     and 1,615,956 um2 for d30dc68
synthesis by unit (make              ec_step 7,063 logic cells and 550
synth-units)                         flip-flops against 6,704 and 642, the
                                     other units within 30 cells
===================================  ========================================

All rows are of commit 9baf59e. With the units kept whole the change adds
329 logic cells, 359 of them in ec_step, but the flat synthesis adds 3,446.
The flat mapping of the unchanged units moved, and this was not traced
further. The gate simulation and equivalence groups, the flow's checks of
the placement, ec_cut and any layout after placement were not run on this
RTL.

11.6 Period starts, loop time and reset assertion
-------------------------------------------------

Three faults found with stimulus outside the twelve sign-off runs changed the
RTL of commit e51013d. Each has cases of its own, run by make period-cases, and
each case fails on the RTL before the change (make period-cases-bad applies the
old RTL as a patch to a copy).

ec_seq kept a period start owed to an early block in one flag, so the first
sample of a block taken while a start was already owed was lost. In case
owed_start (B = 20, samples 97 to 166 at 4-cycle intervals from cycle 2046,
then a stop) period 5 never began, and header 0, BLOCK_INDEX and the free-word
limit stayed one period behind until rst_n. The flag is now an 8-bit count
(starts_owed). A start takes the oldest owed block, and a first sample that
does not start its period adds one, up to 255.

The loop time was kept in two 16-bit registers by block parity, so a loop of
65,536 cycles or more wrapped before the clamp (case loop_wrap), and a block
ending early in period p replaced the time of block p − 2 before its
measurement (cases loop_fast and loop_burst). ec_seq now keeps the time of
each block's last sample in 16 entries, indexed by bits 3:0 of the block
number. An entry holds the 11-bit time, the number of times the 11-bit count
has wrapped since then (0, 1, or 2 for two or more) and bits 8:4 of the block
number. The entries hold data only, and a flag of each, reset to 0, marks it
as written. The span of block p − 2 is read from its entry at cycle 483 of
period p and saturates at 2,047. It also saturates when the entry's bits 8:4
show that a later block has taken it. Blocks end at least 128 cycles apart,
so that block ended at least 16 × 128 = 2,048 cycles after block p − 2. With
255 starts owed, blocks up to 257 ahead can have ended (case owed_limit), so
the tag has 5 bits.

The reset synchronizer cleared both stages from rst_n at once, and the port
registers cleared through the reset tree, each at its own delay, so a
neighbour could take a half-cleared word or a changing handshake (case
reset_edges). Both stages now sample rst_n without an asynchronous clear. The
registers of out_i, out_q and mon_data clear at the edge after the
synchronized reset falls, and out_valid, ref_ready and mon_valid are their
registers gated by the synchronized reset (interface specification, section
6).

Table 15m gives the verification of commit e51013d.

Table 15m. Verification of the owed starts, loop time and reset assertion

===================================  ========================================
Check                                Result
===================================  ========================================
new cases (make period-cases)        7 of 7 pass: owed_start, owed_stream,
                                     owed_limit, loop_wrap, loop_fast,
                                     loop_burst, reset_edges
old RTL on the new cases (make       each fails, for example owed_start at
period-cases-bad)                    monitor word 269 (40040003 expected,
                                     c00c0003 read) and loop_wrap at word
                                     88 (c00d07ff expected, c00d06af read)
testbench, twelve runs               all pass, loop_cycles 1,077, latency 4,
(sign-off bench group)               spread 0, 18 cycles a sample
gating assertion (make gating)       all twelve runs pass
four-state check (make xcheck)       pass, after two resets
engine fill proof (make fill-proof)  pass
coverage group                       99.86% of lines, 99.36% of branches,
                                     no exclusion; the saturation of the
                                     loop time is reached by the new cases
                                     only
mutants group                        29 of 30, and 19 of 20 in control
                                     logic, with the survivors of section
                                     11.4
equivalence of ec_step (make         pass
step-proof)
unit testbenches (tb/unit/run.sh)    24 of 24 pass
flat synthesis (make synth)          63,073 logic cells, 8,951 flip-flops,
                                     1,668,123 um2, against 60,909, 8,688
                                     and 1,640,022 um2 before
===================================  ========================================
