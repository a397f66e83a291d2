# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R16](doc/images/ec_full_r16_routed.png)

The picture shows `ec_full` of the committed RTL and floorplan as routed in
run R16 (flow of commit b587d47, detailed route capped at seven iterations,
so 24,654 router violations are left), drawn from its GDS by
flow/routed_image.py: Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 supply straps grey, macros dark green. Lane 0's weight memories
lie at the south edge and lane 1's at the north edge, the ring, echo,
error and state memories and the two history memories bound the centre
band, and each band holds its own units. Run R12's ec_full, the last one
routed clean (R10's netlist, lane 1's row below the cut line), is
doc/images/ec_full_routed.png, and the routed ec_cut of run R14 (four
router iterations, flow of commit 39097a4) doc/images/ec_cut_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off.

The committed RTL is the band crossing revision of doc/plan.rst, section 11
(commits bf1d32a and 0851293): every word between a lane's band and the
centre band leaves and arrives at a flip-flop, the Y queues sit in the
centre band, and the lane product and the step control have three stages.
The committed flow sizes the bands from a density budget, gives ec_full its
whole outline, estimates wires with capacitances calibrated to the
extraction from placement on, sets each macro's clock advance on its own,
and lets up to eight bits of a register share a tie cell (doc/plan.rst,
sections 8.2 and 8.5; runs/r15_density_budget.rst, runs/r16_shared_ties.rst).

- Run R16 (flow of commit b587d47, netlist of commit 0851293) took ec_full
  through the route stage with 0 overflow at -1.147 ns (TNS -66.1 ns) on
  calibrated global routes. Its detailed route, capped at six iterations
  to give a layout of the changed RTL for extraction, went from 60,620
  violations after the first iteration to 24,654 after the seventh.
- At placement 801 endpoints lie above 90% of the period, in every unit
  (doc/plan.rst, section 11.1, Table 15). Register stages for them are
  proposed and were reviewed (doc/design_review.rst, section 5); none is
  built.
- ec_cut of the changed RTL does not pass the route stage. With shared tie
  cells its global route reached 0 overflow after 29 extra iterations
  (trial E29), but slack before the repair was -14.898 ns, and the
  repair's incremental route congested again.
- The sign-off command read R16's ec_full with its router violations, in
  a run that left out drc, lvs and antenna: setup -2.050 ns on 187
  endpoints (R12: -2.876 ns on 584), hold -0.033 ns, equivalence and gate
  simulation of the final netlist pass, routing fails. signoff/pending
  holds these misses. ec_cut's last sign-off run is still R14's, on R10's
  netlist.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, commit d78d820 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,075 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff` bench group, commit d78d820; the reset and packets runs reach the ring's timing edges, and every run fails on a monitor word sent twice |
| Coverage of lines and branches | 90% | 100% of lines (1,195), 99.31% of branches (576 of 580) | `signoff` coverage group, commit d78d820 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (one more proved equivalent), 18 of 20; the 2 survivors below fail the project's own checks | `signoff` mutants group, commit d78d820 |
| Logic cells | about 34,000 (ceiling 68,000) | 57,781, 8,053 flip-flops (R10's netlist: 56,003, 6,510) | `make synth`, commit 0851293 |
| Gate simulation, twelve runs | all pass | synthesis netlist: all pass from three random starts and all ones; final netlist of R16's ec_full: 24 of 24 pass | `signoff` gatesim group, commit 0851293; `signoff` run of R16's ec_full with --only (routing, slack, clocks, electrical, ir, power, equiv, gatesim and others; drc, lvs and antenna left out), commit b587d47 |
| Equivalence, synthesis to layout | proved | R16's ec_full: 6 of 6 items proved (scan_en and scan_mode held at 0) | `signoff` run of R16's ec_full with --only (routing, slack, clocks, electrical, ir, power, equiv, gatesim and others; drc, lvs and antenna left out), commit b587d47 |
| Die, ec_full | 3.10 to 3.24 mm2, at about 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R12; the same die in R15 |
| Die, ec_cut | top 12% removed, 2.728 to 2.852 mm2, about 55% | 2,326.56 x 1,224.72 um (2.849 mm2) | `make utilization`, run R14; the same die in R15 |
| Utilization | 45% (full), 55% (cut), within 5 points | 44.7% (ec_full, R12) and 54.6% (ec_cut, R14), both routed: standard cells over the core less the macros; the changed RTL with shared tie cells placed at 44.6% before the clock tree (ec_full, R16) | `make utilization`, runs R12 and R14; placement report, R16 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full (R16, changed RTL, detailed route capped): -2.050 ns, 187 of 16,900 endpoints, TNS -52.8 ns, worst from the queue's read pointer to the engine's input; typical +0.876 ns, fast +1.278 ns. R12 (R10's netlist): -2.876 ns, 584 endpoints. ec_cut (R14, R10's netlist, routed in four iterations): -2.223 ns, 328 endpoints, TNS -174.5 ns | `signoff` slack group |
| Hold, all corners | no negative slack | ec_full (R16): -0.033 ns fast on 12 endpoints, -0.011 ns slow and -0.009 ns typical on 1 (a scan path into u_err's read data); ec_cut (R14): -0.039 ns fast on 3 endpoints | `signoff` slack group |
| Slew and capacitance | Liberty limits | ec_full (R16): slew over on 16 pins at the slow corner (worst u_lane0.u_wgt_i B_DIN[23] 1.009 ns against the macro's 0.595), 1 at the typical; capacitance over on u_echo's A_DOUT[20] and [26] (78.2 fF against 64); fanout 16 against 8 at two clock root buffers. ec_cut (R14): slew over on 46 pins (worst 3.243 ns), capacitance on 2 (347.9 fF against 300) | `signoff` electrical group |
| Clock-pin slew, typical | 150 ps | ec_full (R16): 187.3 ps on 7 of 8,053 pins; ec_cut (R14): 163.7 ps on 1 | `signoff` clocks group |
| Macro clock advance | about 0.8 ns | slow corner, mean 1.021 ns, 0.853 to 1.267 ns (ec_full, R12), mean 0.934 ns, 0.765 to 1.182 ns (ec_cut, R14); with a delay chain per macro, 0.746 to 0.840 ns on placement estimates (ec_full, R16, clock tree stage; fast corner 0.226 to 0.476 ns) | `make checks` clock report; R16: the clock tree stage's macro_clock_advance.rpt |
| Static IR drop, power | 3% per rail | ec_full (R16): 0.247% (2.97 mV); ec_cut (R14): 0.163% VDD, 0.153% VSS | `signoff` ir and power groups |
| Scan | 8 chains, full scan | 8 chains of 813 to 815 flip-flops, shifted in simulation on R12's routed ec_full and R14's routed ec_cut | `make checks` scan-sim |
| Routing, antennas, LVS | clean | ec_full (R16, seven router iterations): 21,990 router-check violations, in the lanes' bands in front of the weight memories; antenna (45 nets in the flow's check) and LVS not run. R12's ec_full (R10's netlist): pass. ec_cut (R14, four router iterations): 13,275 router-check violations, 4,456 shorts, 62 antenna nets, LVS 318 shorts | `signoff` routing, antenna and lvs groups |
| DRC | clean | ec_full (R16): not run, the layout holds the router's violations; R12's ec_full: pass; ec_cut (R14, four router iterations): 2,276 markers of 10 rules, mostly Metal2 to Metal4 spacing | `signoff` drc group |
| Power, workload activity | none set | 117.4 mW (ec_full, R16; clock 25.4 mW, macros 23.0 mW); 103.3 mW (ec_full, R12); 105.4 mW (ec_cut, R14) | `signoff` power group |

## Open items

- Timing is not closed. R16's ec_full reads -1.147 ns (TNS -66.1 ns) on
  calibrated global routes after the repair on the final global routes,
  and -2.050 ns on 187 endpoints at sign-off, where the worst path runs
  from the queue's read pointer to the engine's input register (Table 15,
  row 10).
  The misses are spread over every unit: the lane product's first and
  carry-propagate stages, the weight add, the engine's twiddle products
  and push decode, the step control and the packet decoder. At placement
  801 endpoints lie above 90% of the 7.233 ns period (doc/plan.rst,
  section 11.1). The register stages proposed for them (Table 15, about
  740 flip-flops, loop 1,077 cycles) were reviewed (design review section
  5, RS-1 to RS-8) but not built, and their census must be taken again
  with the macro clock advance.
- The detailed route converges slowly: R16's ec_full went from 60,620
  violations after the first iteration to 47,179, 43,722, 28,803, 26,473,
  25,094 and 24,654 after the next six, at 23 to 63 minutes an iteration
  on 10 threads, against a goal of about 10,000 after the first. Its crowded gcells are crowded by routes, not cells
  (29% of their area holds cells): lane logic in front of the weight
  memories, their read registers and the engine's logic beside u_ring and
  u_echo. Every change that spread the cells further made the route
  stage's global route worse (trials E24, E31, E32).
- ec_cut of the changed RTL does not pass the route stage (trials E20 to
  E22, E29, E30): its centre band holds 0.836 of its free area with the
  repair allowance even with shared tie cells, and the die is at the
  specification's ceiling of 2.852 mm2.
- The repair on the routed layout (flow/tcl/eco.tcl) is off by default
  (`ECO_REPAIR = 0`). Each kind of change is bounded, and on R12's
  ec_full it routed 222 nets clean in 40 minutes, closed hold, and took
  setup to -2.704 ns on 568 endpoints and the slow slew misses to 50 pins
  at sign-off, with DRC, LVS and equivalence passing (trial E26). It has
  not run on a layout of the changed RTL (runs/e25_eco_stage.rst).
- The clock-pin slew still misses at the typical corner: 187.3 ps against
  150 on 7 of 8,053 pins in R16's sign-off run (u_lane0.high_im[11] and
  its neighbours), although registers on branch nets now get a leaf of
  their own. The macro advances per macro (0.746 to 0.840 ns slow) are
  measured on placement estimates only; `make checks`, whose clock report
  reads them on the routed layout, was not run on R16.
- R16's sign-off run left out drc, lvs and antenna, since its layout holds
  the router's violations; ec_full's figures for them in the table are
  R12's, on R10's netlist.
- The size is 1.65 times the plan's 34,000 logic cells (runs/r1_first_synthesis.rst).
- Two mutants survive in the mutants group of the changed RTL (commit
  d78d820, as on 0851293), both in control logic: the clock-gate enable of
  entry 7 of lane 0's queue stuck at 1 (`rtl/ec_queue.sv:64`), and a bit of
  the engine's fill counter (`rtl/ec_fft.sv:100`), which also survived in
  R12 and R14. Under the fixed schedule every word written to entry 7 leaves
  the queue before the next word arrives, so reloading it in every cycle
  changes power only. The specification gives the load cycles of every
  queue entry, operand register and the step clock (section 2.6, Table 3a),
  and the assertion that `make gating` binds into every testbench run
  compares each of those gate enables with them in every cycle. It fails
  on the entry 7 mutant written into a copy of the RTL (`make gating-bad`,
  "lane 0 queue entry 7 loaded in idle cycle"), which the testbench alone
  passes. The counter bit raises the engine's valid from push 57 after
  reset instead of 73: the engine's unit bench fails on it ("out_valid 1
  after push 57"), and tests/formal/ec_fill_hidden.sh proves that the
  sequencer takes no engine result before push 73, so no port can show it
  (block specification, section 2.1). The sign-off command counts neither
  check, because the assertion reaches inside the design and the proof is
  not a testbench run (doc/checks.rst, section 4). The command proves a
  Booth digit of the lane multiplier (`rtl/ec_cmul.sv`) equivalent: the
  Booth row builder tests the digit's "one" flag before its "two" flag.

## Using the repository

The tools needed are those of the machine image: Yosys, OpenROAD, Verilator,
Icarus, KLayout, ORFS (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3
with numpy, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-check, case freshness, sign-off function groups, clock gating in the testbench runs, flow through global placement with its checks, pin proof, early sign-off of both levels |
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make bench` | the twelve testbench runs through `signoff --only lock,design,bench` |
| `make synth`, `make synth-units` | flat synthesis, and the per-unit count |
| `make place`, `make grt`, `make image` | ec_full through placement, global route and the layout picture |
| `make place-cut` | the same for ec_cut |
| `make cts`, `make route`, `make eco`, `make gds` | ec_full through the clock tree, the route stage and its repair on the final global routes, detailed route (with fill), repair on the extracted routed layout, and GDS; `route-cut`, `eco-cut` and `gds-cut` for ec_cut |
| `make final` | both outlines to GDS, routed timing one mode and corner a session, and the routed pictures |
| `make final ECO_REPAIR=1` | the same with the repair stage on the extracted routed layout, which is off by default (runs/e25_eco_stage.rst) |
| `make signoff` | `make final`, the own checks, the hand-off views, then the sign-off command on both levels, each in build/signoff/LEVEL; after an interruption it resumes with the first stage or level whose inputs changed or that had not finished (content keys, build/signoff/LEVEL.key) |
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make handoff` | the hand-off views of both outlines in build/handoff (GDS, LEF abstract, netlists, SPEF and Liberty models at three corners, SDC), the pin proof on the abstracts and the clock report by corner (doc/integration.rst, section 8); `handoff-ec_full` and `handoff-ec_cut` for one outline |
| `make handoff-update` | copies the abstracts and models into handoff/, which sign-off compares with the built views |
| `make pin-tables` | the pin tables of the integration notes, from the abstracts |
| `make model-compare` | worst port slack of each routed block against its Liberty model with the integration constraints (a report) |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, clock gating in the testbench runs, the proof that the engine's first pushes reach no port, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail, the pin proof on the abstracts included |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit, queue and wrappers |
| `make gating` | the twelve testbench runs with the bound assertion on the lane operand loads, the queue entry loads and the step clock (in `make ci`) |
| `make fill-proof` | runs tests/formal/ec_fill_hidden.sh, which proves that the sequencer takes no engine result before push 73 after reset |
| `tests/formal/ec_step_equiv.sh` | proves the step unit equal to its version before the shift clamp was split into cases |
| `tools/signoff_excerpt.sh LOG RUN` | the short excerpt of a sign-off run's report that runs/ keeps |
| `tools/spef_compare.py ESTIMATE EXTRACTED` | ratios of extracted to estimated capacitance and resistance by net size, from which the flow's global-route estimates are calibrated (runs/r14_calibrated_route.rst) |
| `ODB=DB openroad -exit tools/detours.tcl` | counts nets whose global-route guides run far beyond their pins (a report for comparing runs) |

The test command of CI is `make ci`, called by `.ci/run`.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, simulation model of the clock gate cell |
| model/ | bit-exact reference model, case generator, model self-check |
| tests/cases/ | testbench inputs written by the model |
| constraints/ | sign-off SDC for modes func and shift, and the flow SDC |
| flow/ | make rules and Tcl stages of the flow |
| signoff/ | sign-off configuration of both levels and the locked limits |
| handoff/ | LEF abstracts and Liberty models of both outlines, written by `make handoff` |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
