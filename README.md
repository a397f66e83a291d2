# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R28](doc/images/ec_full_r28_routed.png)

The picture shows `ec_full` as signed off in run R28 (RTL of commit
e51013d, run R26's layout with the routed repair of commit c0c6026), drawn
from its GDS by flow/routed_image.py:
Metal2 blue, Metal3 green, Metal4 orange, Metal5 red, TopMetal1 supply
straps grey, macros dark green. Lane 0's weight memories lie at the south
edge and lane 1's at the north edge, the ring, echo, error and state
memories and the two history memories bound the centre band, and each
band holds its own units. Earlier pictures: R26's ec_full
(doc/images/ec_full_r26_routed.png), R22e2's
(doc/images/ec_full_r22_routed.png, its placement
doc/images/ec_full_r22_placed.png), R17's, R16's and R12's ec_full, R14's
ec_cut (doc/images/ec_cut_routed.png) and R24's
(doc/images/ec_cut_r24_routed.png, Metal5 crowded over the lanes' western
halves and the history memories). ec_cut of run R31, on the RTL and
netlist of ec_full's R28, is doc/images/ec_cut_r31_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. The RTL is that of commit
e51013d: period starts owed to early blocks are all kept, LOOP_CYCLES is
measured by block number and saturates, and the reset reaches the logic and
the ports at a clock edge (doc/plan.rst, section 11.6).

`ec_full` is signed off on this RTL. Run R28 is run R26's layout (flow of
commit 0d196ce, runs/r26_owed_starts_reset.rst) taken from its detailed
route through the routed repair of commit c0c6026, which repairs in two
rounds, each on a new extraction, and first draws the registers' clock
arrivals within 0.5 ns of their mean (runs/r28_clock_balance.rst). The
sign-off command's full run on R28 (testbench of commit cc4412e,
runs/r28_signoff_ec_full.txt) ends in SIGNOFF PASS with 29 groups passed.
Its setup slack is +0.060 ns at the slow corner, where R26 missed by 0.090
ns, and the port register skew of shift mode, where scan_en makes every
scan flip-flop a port register, is 0.494 ns against 0.6 (R26: 0.788 ns).
The hand-off views of ec_full in handoff/ec_full are R28's.

`ec_cut` is laid out from the same netlist in run R31 (flow of commit
8d5e41b, runs/r31_cut_routed.rst) and is not signed off. The tree stage
now draws the registers' clock arrivals towards their mean before its
repair, and the route stage follows each legalization with detailed
improvement before the design is routed again; every global route of
the stage ends without overflow, where runs R27 and R29 did not finish
the stage. The detailed route and two rounds of routed repair end with
no DRC violation. The sign-off command's full run on R31
(runs/r31_signoff_ec_cut.txt) ends in SIGNOFF OPEN with 26 groups passed, DRC, LVS, equivalence,
gate simulation and the rebuilt views among them, and three groups
open. It misses setup
by 0.693 ns at the slow corner on 28 endpoints (a lane 1 weight memory
address behind two weak gates driving long wires), capacitance on two
weight memory output pins, and the shift-mode port register skew (0.984
ns against 0.6), each listed in signoff/pending with its figure. The
hand-off views of ec_cut in handoff/ec_cut are R31's, so both outlines'
views now come from one netlist.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, RTL of commit e51013d |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,077 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass; the period and reset cases (owed_start, owed_stream, owed_limit, loop_wrap, loop_fast, loop_burst, reset_edges) pass with `make period-cases`, and each fails on the RTL before its mend (`make period-cases-bad`); case loop_edge passes with `make loop-edge` | `signoff` bench group and `make period-cases`, RTL of commit e51013d |
| Coverage of lines and branches | 90% | 99.86% of lines, 99.36% of branches | `signoff` coverage group, RTL of commit e51013d |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the 2 survivors below fail the project's own checks | `signoff` mutants group, RTL of commit e51013d |
| Logic cells | about 34,000 (ceiling 68,000) | 63,073, 8,951 flip-flops | `make synth`, RTL of commit e51013d |
| Gate simulation, twelve runs | all pass | synthesis netlist and final netlist of R28's ec_full: 24 of 24 pass, each from three random starts and all ones; ec_cut (R31): 24 of 24 pass on its final netlist and the synthesis netlist | `signoff` gatesim group, runs R28 and R31 |
| Equivalence, synthesis to layout | proved | R28's ec_full: 6 of 6 items proved (scan_en and scan_mode held at 0); R31's ec_cut: 6 of 6 items proved | `signoff` equiv group, runs R28 and R31 |
| Die, ec_full | 3.10 to 3.24 mm2, at about 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R28; the same die since R12 |
| Die, ec_cut | top 12% removed, 2.728 to 2.852 mm2, about 55% | 2,326.56 x 1,220.94 um (2.841 mm2), 45 rows (170.10 um, 12.23%) cut; R24's layout had 44 rows cut (2.849 mm2), 0.60 um less than 12% | `make targets` on the final databases of R28 and R31 (PASS) |
| Utilization | 45% (full), 55% (cut), within 5 points | ec_full: 53.2% routed (R28: 1.3021 mm2 of standard cells over 2.4482 mm2 of core less the macros), outside the target; ec_cut: 63.1% routed (R31: 1.2967 mm2 over 2.0551 mm2), outside the target | `make utilization`, runs R28 and R31 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full, R28: +0.060 ns at the slow corner (u_frame.error_return[1] to u_fft.input_re[4]); +0.801 ns typical, +1.200 ns fast; shift mode +7.050 ns at the slow corner. ec_cut, R31: -0.693 ns at the slow corner on 28 of 18,710 endpoints (u_lane1.init_done_held to u_lane1.u_wgt_q.u_macro B_ADDR[1]), +0.636 ns typical, +1.085 ns fast; shift mode +7.036 ns at the slow corner | `signoff` slack group, runs R28 and R31 |
| Hold, all corners | no negative slack | ec_full, R28: +0.013 ns slow (u_lane0.weight_new_re[4] to u_lane0.u_wgt_i.u_macro B_DIN[4]), +0.042 ns typical, +0.014 ns fast, in func and shift; recovery and removal pass; ec_cut, R31: +0.038 ns slow, +0.061 ns typical, +0.010 ns fast, in func and shift; recovery and removal pass | `signoff` slack group, runs R28 and R31 |
| Slew and capacitance | Liberty limits | ec_full, R28: no pin over at any corner (worst slew u_err.u_macro A_DIN[11] 0.554 ns against 0.595, capacitance 282 fF against 300, fanout 8 against 8); ec_cut, R31: no slew over; capacitance over on 2 weight memory output pins at every corner (u_lane0.u_wgt_i A_DOUT[17] 91.4 fF and u_lane1.u_wgt_i A_DOUT[16] 87.9 fF against 64 at the slow corner) | `signoff` electrical group, runs R28 and R31 |
| Clock-pin slew, typical | 150 ps | ec_full, R28: 94.7 ps worst of 8,951 pins; port registers' skew in func 0.379 ns slow, 0.230 ns typical, 0.176 ns fast against 0.5 (240 registers), in shift 0.494 ns slow, 0.303 ns typical, 0.226 ns fast against 0.6 (8,951 registers, every scan flip-flop being one with scan_en timed); ec_cut, R31: 141.1 ps worst of 8,951 pins; port registers' skew in func 0.253 ns slow, 0.172 ns typical, 0.132 ns fast against 0.5 (240 registers), in shift 0.984 ns slow and 0.675 ns typical against 0.6, 24 registers over (a miss), 0.490 ns fast | `signoff` clocks group, runs R28 and R31 |
| Macro clock advance | about 0.8 ns | ec_full (R28, routed, func mode): slow corner mean 0.916 ns, 0.835 to 1.013 ns ahead of the registers' median; typical mean 0.588 ns; fast corner mean 0.391 ns, 0.340 to 0.437 ns; ec_cut (R31): slow mean 1.065 ns, 0.955 to 1.199 ns; typical mean 0.675 ns; fast mean 0.451 ns, 0.405 to 0.481 ns | `make handoff-clocks` on the views of R28 and R31 |
| Static IR drop, power | 3% per rail | ec_full (R28): VDD 0.153% (1.84 mV), VSS 0.145% (1.74 mV); ec_cut (R31): VDD 0.206% (2.48 mV), VSS 0.181% (2.17 mV) | `signoff` ir and power groups, runs R28 and R31 |
| Scan | 8 chains, full scan | 8 chains of 1,118 and 1,119 flip-flops (8,951); the shift simulation passes on the final netlists of R28's ec_full and R31's ec_cut | `make scan-sim` on the final databases of R28 and R31 |
| Routing, antennas, LVS | clean | ec_full (R28): routing (0 opens, 0 shorts) and antennas pass; LVS passes with the memories as the kit's black boxes; ec_cut (R31): routing (0 opens, 0 shorts), antennas and LVS pass | `signoff` routing, antenna and lvs groups, runs R28 and R31 |
| DRC | clean | ec_full (R28): pass, the kit's KLayout rules with the memories as its black boxes, density not checked; ec_cut (R31): pass, 862 rules | `signoff` drc group, runs R28 and R31 |
| Power, workload activity | none set | 125.4 mW (ec_full, R28, typical corner, workload run); 125.3 mW (R26); ec_cut (R31): 120.7 mW | `signoff` power group, runs R28 and R31 |

## Open items

- ec_cut (run R31) is not signed off. Setup misses by 0.693 ns at the
  slow corner on 28 endpoints: the worst runs from
  u_lane1.init_done_held to the address of u_lane1.u_wgt_q through an
  sg13g2_nand2_2 and an sg13g2_o21ai_1 that drive 274 and 140 fF. The
  routed repair works on rows that are 63% full; a third round (run
  R31e) moved cells by up to 235 um and read -0.753 ns where R31 reads
  -0.228 ns by the flow's own timing, so the flow keeps two rounds.
  Capacitance is over on two weight memory output pins; the routed
  repair puts the buffer for a macro's pin at the macro's corner, not at
  the pin (flow/tcl/eco.tcl). The shift-mode port register skew is 0.984 ns
  against 0.6: the clock balance put two buffers in series at the output
  of u_lane1.u_gate_stage_c, which made its registers later
  (runs/r31_cut_routed.rst, section 4). None of these was mended.
- Utilization is outside the target on both outlines: 53.2% on R28's
  routed ec_full against 45% within 5 points, and 63.1% on R31's routed
  ec_cut against 55% (`make utilization`), with the dies at
  or near the top of the specification's ranges. The sign-off command does
  not judge it; signoff/pending lists it.
- `make signoff` fails, because ec_cut ends in SIGNOFF OPEN. ec_full's
  signed-off layout R28 was made by the flow of commit c0c6026 from run
  R26's detailed route; at later commits the tree stage's key takes
  clock_balance.tcl and the ECO_CLOCK_ settings, and the scripts differ
  in what only ec_cut runs, so make rebuilds ec_full from its tree stage
  with the same commands. The flow has not been run from an empty build
  folder to the end on a committed tree: R26 and R28 ran in a copy of the
  tree that differed from their commits in one comment of
  flow/tcl/outline.tcl, and R31's stages from the tree to the detailed
  route ran in a working tree that was lost with its machine; run again
  from commit 8d5e41b, its tree stage gave the same database byte for
  byte, and its route and repair stages the same logs and timing reports
  (runs/r31_cut_routed.rst).
- The size is 1.85 times the plan's 34,000 logic cells (63,073 for the
  committed RTL; runs/r1_first_synthesis.rst).
- Two mutants survive in the mutants group, and both fail the project's
  own checks. The clock-gate enable of entry 7 of lane 0's queue stuck at
  1 (`rtl/ec_queue.sv:64`) reloads an entry whose word has always left the
  queue before the next arrives, so it changes power only; the assertion
  that `make gating` binds into every testbench run compares each gate
  enable of Table 3a with its load cycles, and fails on that mutant
  written into a copy of the RTL (`make gating-bad`). The lost reset of
  `u_frame.ring_clearing` (`rtl/ec_frame.sv:545`) changes only what the
  clearing leaves in ring words that no read reaches before a sample
  writes them; the clearing checker (tb/ec_clearing.sv, bound by `make
  gating`) holds every memory's writes after reset to plan Table 7a and
  fails on that mutant (`make clearing-bad`), which the testbench alone
  passes. The sign-off command counts neither check, because both reach
  inside the design.
- After power-up the ports are unknown until rst_n has been sampled at two
  rising edges of a running clk, because the synchronizer has no
  asynchronous clear (interface specification, section 6.1; integration
  notes, section 7.2).

## Using the repository

The tools needed are those of the machine image: Yosys, OpenROAD, Verilator,
Icarus, KLayout, ORFS (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3
with numpy, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-check, case freshness, sign-off function groups, clock gating in the testbench runs, the period and reset cases, flow through global placement with its checks, pin proof, early sign-off of both levels |
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make bench` | the twelve testbench runs through `signoff --only lock,design,bench` |
| `make synth`, `make synth-units` | flat synthesis, and the per-unit count |
| `make place`, `make grt`, `make image` | ec_full through placement, global route and the layout picture |
| `make place-cut` | the same for ec_cut |
| `make cts`, `make route`, `make eco`, `make gds` | ec_full through the clock tree, the route stage and its repair on the final global routes, detailed route (with fill), repair on the extracted routed layout in two rounds (11_eco and 12_eco, each on a new extraction and each beginning with the clock balance of flow/tcl/clock_balance.tcl), and GDS; `route-cut`, `eco-cut` and `gds-cut` for ec_cut |
| `make final` | both outlines to GDS, routed timing one mode and corner a session, and the routed pictures |
| `make final ECO_REPAIR=0` | the same without the repair stage on the extracted routed layout, which is on by default (runs/e25_eco_stage.rst, runs/r22_macros_in_band_groups.rst) |
| `make signoff` | `make final`, the own checks, the hand-off views, then the sign-off command on both levels, each in build/signoff/LEVEL; it fails unless every level ends in SIGNOFF PASS, and reports an OPEN level as not signed off; after an interruption it resumes with the first stage or level whose inputs changed or that had not finished (content keys, build/signoff/LEVEL.key) |
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make handoff` | the hand-off views of both outlines in build/handoff (GDS, LEF abstract, netlists, SPEF and Liberty models at three corners, SDC), the pin proof on the abstracts and the clock report by corner (doc/integration.rst, section 8); `handoff-ec_full` and `handoff-ec_cut` for one outline |
| `make handoff-update` | copies the abstracts and models into handoff/, which sign-off compares with the built views |
| `make pin-tables` | the pin tables of the integration notes, from the abstracts |
| `make model-compare` | worst port slack of each routed block against its Liberty model with the integration constraints (a report) |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, clock gating in the testbench runs, the proof that the engine's first pushes reach no port, the proof that ec_step gives the outputs of its version before stage 3 was shortened, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail, the pin proof on the abstracts included |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit, queue and wrappers |
| `make gating` | the twelve testbench runs with the bound assertion on the lane operand loads, the queue entry loads and the step clock (in `make ci`) |
| `make period-cases`, `make period-cases-bad` | the cases of owed period starts, loop times and reset assertion (owed_start, owed_stream, owed_limit, loop_wrap, loop_fast, loop_burst, reset_edges) with the same bound checkers (in `make ci`), and each on a copy of the RTL with its mend reverted, where it must fail |
| `make fill-proof` | runs tests/formal/ec_fill_hidden.sh, which proves that the sequencer takes no engine result before push 73 after reset |
| `make step-proof` | runs tests/formal/ec_step_stage3.sh, which proves ec_step equal in every output to its version before stage 3 was shortened |
| `tests/formal/ec_step_equiv.sh` | proved the step unit equal to its version of commit 5e0f96a, before the shift clamp was split into cases; it now fails at elaboration, because ec_step instantiates ec_clock_gate (the shift register's clock gate, plan section 11.3), which the script does not read, and that gate changes what `shift` holds between results, so the comparison no longer applies; `make step-proof` covers the current unit |
| `tools/signoff_excerpt.sh LOG RUN` | the short excerpt of a sign-off run's report that runs/ keeps |
| `tools/spef_compare.py ESTIMATE EXTRACTED` | ratios of extracted to estimated capacitance and resistance by net size, from which the flow's global-route estimates are calibrated (runs/r14_calibrated_route.rst) |
| `python3 tools/marker_bins.py REPORT [BIN_UM]` | where a detailed route's violations lie: markers of the router's report by layer, type and bin (runs/r21_cells_over_macros.rst) |
| `make tcl SCRIPT=tools/band_check.tcl STAGE=S` | cells of a stage that stand outside their band's fence boxes, by band (a report) |
| `make tcl SCRIPT=tools/cell_density.tcl STAGE=S OUT=F`, `python3 tools/density_bins.py F...` | cell boxes of a stage's database, and the count of 20 um bins that the cells fill to 0.95, 0.85 and 0.75 of their free area |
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
