# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R22e2](doc/images/ec_full_r22_routed.png)

The picture shows `ec_full` as routed in run R22e2 (flow of commits e3b1e9c
and 991d1be, RTL of commit e15edd4, 0 router violations and 0 antenna
nets), drawn from its GDS by flow/routed_image.py: Metal2 blue, Metal3
green, Metal4 orange, Metal5 red, TopMetal1 supply straps grey, macros dark
green. Lane 0's weight memories lie at the south edge and lane 1's at the
north edge, the ring, echo, error and state memories and the two history
memories bound the centre band, and each band holds its own units. Its
placement is doc/images/ec_full_r22_placed.png (flip-flops blue, other
cells grey). Earlier pictures: R17's ec_full (doc/images/ec_full_r17_routed.png),
R16's (doc/images/ec_full_r16_routed.png), R12's
(doc/images/ec_full_routed.png) and R14's ec_cut (doc/images/ec_cut_routed.png).
R24's ec_cut, routed but not signed off, is doc/images/ec_cut_r24_routed.png:
Metal5 crowds over the lanes' western halves and the history memories.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. `ec_full` is signed off:
the sign-off command's full run on run R22e2's layout (flow of commit
991d1be, RTL of commit e15edd4) ends in SIGNOFF PASS, 30 groups passed and
none open (runs/r22e2_signoff_ec_full.txt). `ec_cut` is not: it has no
signed-off layout of the committed RTL. Run R24 (flow of commit 8392794)
routes it clean, and the sign-off command's full run on it passes DRC,
LVS, routing and antennas but fails setup (-4.463 ns at the slow corner on
22 endpoints), hold (-0.033 ns on 2), slew and capacitance, clock-pin slew
and port register skew (runs/r24_signoff_ec_cut.txt).
The project's own utilization check fails on
both outlines (52.0% routed against 45% within 5 points on ec_full). Run
R23 built ec_full again with make from an empty build folder and gave
R22e2's figures at every stage and in sign-off, and hand-off views equal
byte for byte to the committed ones; its sign-off run failed only the
record group, whose file in that copy predated R22e2's recorded figures
(runs/r22_macros_in_band_groups.rst, section 5). Run R25 did the same on
the flow of commit 8392794, to the hand-off views, without the sign-off
run (runs/r24_cut_band_budget.rst, section 7).

- Run R22 is the first routed layout of the committed RTL (RTL of commit
  e15edd4, runs/r22_macros_in_band_groups.rst). Each macro now counts as
  fixed in its band's region during global placement (commit e3b1e9c):
  the placer had taken the macros inside a region's box as free area and
  left 4,735 cells over them in R20, which legalization packed in front
  of the memories' pins, where R20's detailed route stalled. R22 places
  at -0.072 ns, reads -0.097 ns after the clock tree and -0.323 ns after
  the route stage's repair (R20: -0.213, -0.412 and -0.649 ns), and its
  detailed route ends with 0 violations after eight iterations in 28
  minutes at 7 threads (R20 stalled at 11,651 after 3 hours; R17 took 95
  minutes). As routed, sign-off read setup -0.502 ns on 4 of 18,185
  endpoints, hold -0.036 ns on 4, slew over on 2 pins and capacitance on
  3; the clock-pin slew and port skew of R17 pass.
- The repair on the routed layout is on by default (commit 991d1be). On
  R22's layout it reads the extraction scaled for each corner, puts 3
  buffers on the 8 nets that the resizer finds over a limit, sizes up 3
  drivers and buffers the loads of a fourth that the extraction puts over
  one, resizes 6 cells for setup, puts 15 delay cells before hold
  endpoints, and routes the 66 nets it touched clean in 22 minutes (run
  R22e2). Sign-off then passes every group: setup +0.069 ns at the slow corner (+0.957
  typical, +1.311 fast), hold +0.011 ns at the fast corner, no pin over a
  slew, capacitance or fanout limit, typical clock-pin slew 107.6 ps, port
  register skew 0.432 ns, DRC, LVS, routing and antennas clean,
  equivalence and gate simulation of the final netlist passing.
- The routed repair of commit e3b1e9c (run R22e1) had already closed
  setup (+0.032 ns), but left a hold miss of 0.008 ns from rx_valid, and
  slew and capacitance misses: it read the constraints before the
  parasitics, so the port budgets counted from another register than
  sign-off's, it put delay cells at a memory's corner instead of its pin,
  and the resizer passed drivers that it timed without their routed wire.
  Commit 991d1be mends the three.
- ec_cut is routed for the first time on the committed RTL (run R24,
  runs/r24_cut_band_budget.rst), but misses setup. Its lane bands now come from its density budget (60.48 um, the
  three bands at 0.746, 0.757 and 0.731 with the repair allowance, against
  0.614, 0.870 and 0.619 at 90 um), every band's macros count in its
  region because the blockages leave the placer's count during global
  placement, and the keep-outs along the pin edges stay out after it.
  Placement reads -0.132 ns, and the global route of the placed cells has
  no overflow. Legalization after each repair took resized cells up to
  213 um away in the packed rows (-0.244 ns repaired, -2.510 ns legal
  after the clock tree in trial E65); detailed improvement after it brings
  the tree to -1.187 ns (TNS -21.9) and the route stage's global route to
  0 overflows after 9 extra iterations (E65: 964). After 9_repair it reads
  -1.476 ns on 72 endpoints, with the lanes' western halves at 0.85 of
  routing capacity and over (doc/images/congestion_r24_cut_route.png).
  Its detailed route ends with 0 violations after eight iterations in
  31 minutes at 7 threads, and 0 antenna nets after two antenna rounds.
  As routed it reads -1.011 ns (TNS -31.0 ns, 71 endpoints) at the slow
  corner, and the bounded routed repair leaves -0.990 ns on 56 by its own
  estimate. Once its 157 nets are routed again, two drivers in front of
  the sequencer's monitor registers carry 0.37 pF, and the final
  extraction reads -3.838 ns (TNS -10.1 ns) at the slow corner; sign-off
  reads -4.463 ns there, and passes its DRC, LVS, routing and antenna
  groups. Its hand-off views are now R24's, whose pins the pin proof
  finds where ec_full's are.
- These changes act on ec_cut only, through settings that list the
  outlines they apply to. Run R25 built ec_full again from an empty build
  folder with them and gave R22e2's figures at every stage, a final DEF
  equal to R22e2's and hand-off views equal byte for byte to the
  committed ones. The west and east pins now stand over a fixed span
  (PIN_SPAN_UM): taken as the overlap of both outlines' centre bands, they
  had moved in ec_full too when ec_cut's bands changed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, RTL of commit 9baf59e (merged as e15edd4) |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,077 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass; case loop_edge (a block ending at the sample rule's edge) passes with `make loop-edge` | `signoff` bench group, RTL of commit 9baf59e; the reset and packets runs reach the ring's timing edges (`make ring-timing-bad`), and every run fails on a monitor word sent twice |
| Coverage of lines and branches | 90% | 100% of lines (1,399), 99.37% of branches (626 of 630) | `signoff` coverage group, RTL of commit 9baf59e |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the 2 survivors below fail the project's own checks | `signoff` mutants group, RTL of commit 9baf59e |
| Logic cells | about 34,000 (ceiling 68,000) | 60,909, 8,688 flip-flops (commit d30dc68, before section 11.5: 57,463, 8,780) | `make synth`, commit e15edd4 (run R20) |
| Gate simulation, twelve runs | all pass | synthesis netlist and final netlist of R22e2's ec_full: 24 of 24 pass, each from three random starts and all ones | `signoff` gatesim group, run R22e2 |
| Equivalence, synthesis to layout | proved | R22e2's ec_full: 6 of 6 items proved (67 of 67 outputs, 8,688 registers' next states, clocks and resets, 2,682 macro inputs; scan_en and scan_mode held at 0) | `signoff` equiv group, run R22e2 |
| Die, ec_full | 3.10 to 3.24 mm2, at about 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R22e2; the same die since R12 |
| Die, ec_cut | top 12% removed, 2.728 to 2.852 mm2, about 55% | R24: 2,326.56 x 1,224.72 um (2.849 mm2), 44 rows cut, 0.60 um less than 12%. The flow now cuts 45 rows, 2,326.56 x 1,220.94 um (2.841 mm2), floorplan and placement only | `signoff` placement group, run R24 (the same die since R14); `make targets` on the 45-row floorplan |
| Utilization | 45% (full), 55% (cut), within 5 points | ec_full: 52.0% routed (R22e2: 1.2725 mm2 of standard cells over 2.4482 mm2 of core less the macros), outside the target; ec_cut: 61.2% routed (R24: 1.2627 mm2 over 2.0638 mm2), outside the target; R12's ec_full 44.7% and R14's ec_cut 54.6%, both routed on R10's netlist | `make utilization`, runs R22e2, R24, R12 and R14 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full, R22e2: +0.069 ns at the slow corner (request_spectrum_select[1] to u_step.partial_x_0[16]), +0.957 ns typical, +1.311 ns fast; recovery and removal pass. R22 as routed: -0.502 ns on 4 of 18,185 endpoints, TNS -0.892 ns. ec_cut, R24: -4.463 ns at the slow corner on 22 of 18,181 endpoints (TNS -14.05 ns, mon_ready to u_seq.mon_data[2]), -1.175 ns typical on 3 | `signoff` slack group, runs R22e2, R22 and R24 |
| Hold, all corners | no negative slack | ec_full, R22e2: +0.011 ns fast (u_seq.period_count[1] to u_lane1.period_current[1]), +0.060 ns typical, +0.102 ns slow; R22 as routed: -0.036 ns fast on 4 endpoints; ec_cut (R24): -0.033 ns slow on 2 endpoints (mon_ready to u_seq.mon_is_response) | `signoff` slack group, runs R22e2, R22 and R24 |
| Slew and capacitance | Liberty limits | ec_full, R22e2: no pin over at any corner (worst slew u_err.u_macro A_ADDR[5] 0.545 ns against 0.595, capacitance 283.4 fF against 300, fanout 8 against 8); R22 as routed: slew over on 2 pins (u_ring A_MEN and A_REN, 0.646 ns), capacitance on 3 (346.3 fF). ec_cut (R24): slew over on 17 pins at the slow corner (worst u_seq.mon_data[1] 5.602 ns), capacitance on 11 (worst 414.5 fF against 300) | `signoff` electrical group, runs R22e2, R22 and R24 |
| Clock-pin slew, typical | 150 ps | ec_full, R22e2: 107.6 ps worst of 8,688 pins; port registers' skew 0.432 ns slow, 0.267 ns typical, 0.195 ns fast against 0.5 (232 registers); ec_cut (R24): 711.7 ps on 9 of 8,688 pins (u_err.rd_data[20]), port registers' skew 0.654 ns slow on 12 of 232 | `signoff` clocks group, runs R22e2 and R24 |
| Macro clock advance | about 0.8 ns | ec_full (R22e2, routed, func mode): slow corner mean 0.738 ns, 0.633 to 0.792 ns ahead of the registers' median; fast corner mean 0.325 ns, 0.208 to 0.453 ns; ec_cut (R24, routed, on its hand-off SPEF): slow corner mean 0.904 ns, 0.438 to 1.085 ns ahead; earlier: mean 1.021 ns, 0.853 to 1.267 ns (ec_full, R12) | `make clock-report` on R22e2's final database; flow/tcl/check_clocks.tcl on R24's |
| Static IR drop, power | 3% per rail | ec_full (R22e2): VSS 0.141% (1.69 mV), VDD 0.134% (1.61 mV); ec_cut (R24): VDD 0.185% (2.22 mV), VSS 0.169% (2.02 mV) | `signoff` ir and power groups, runs R22e2 and R24 |
| Scan | 8 chains, full scan | 8 chains of 1,085 to 1,087 flip-flops (8,688) in R22e2 and of 1,086 in R24; the shift simulation has passed on R12's and R14's routed netlists (813 to 815 a chain) and has not been run on R22e2's or R24's | `make checks` scan-sim, scan_chains.rpt of R22 and R24 |
| Routing, antennas, LVS | clean | ec_full (R22e2): routing (0 shorts, 0 opens of 75,932 nets) and antennas pass; LVS passes (173,349 instances, 76,277 nets, 158 ports) with the memories as the kit's black boxes. ec_cut (R24): routing, antennas and LVS pass (each group fails only on its stale pending row, since removed) | `signoff` routing, antenna and lvs groups, runs R22e2 and R24 |
| DRC | clean | ec_full (R22e2): pass, 862 KLayout rules, the memories as the kit's black boxes, density not checked; ec_cut (R24): pass, the same rules (the group failed only on its stale pending row, since removed) | `signoff` drc group, runs R22e2 and R24 |
| Power, workload activity | none set | 123.3 mW (ec_full, R22e2, typical corner, workload run; clock 29.8 mW, memories 22.9 mW); 128.6 mW (ec_full, R17); 121.6 mW (ec_cut, R24) | `signoff` power group |

## Open items

- ec_cut is not closed. Run R24 routes clean but reads -1.476 ns after
  9_repair (72 endpoints, the worst from rx_valid to the sequencer),
  short of the flow's entry condition for the detailed route, and
  -3.838 ns on its final extraction, where the routed repair's reroute
  left two drivers at 0.37 pF. Its lane bands are at 0.85 of routing
  capacity and over in their western halves. R24's sign-off run
  (runs/r24_signoff_ec_cut.txt) fails setup (-4.463 ns slow, 22
  endpoints, TNS -14.05 ns), hold (-0.033 ns slow, 2 endpoints), slew (17
  pins) and capacitance (11 pins), clock-pin slew (711.7 ps on 9 pins at
  u_err's read-data registers) and port register skew (0.654 ns on 12 of
  232); DRC, LVS, routing and antennas pass. Its rebuilt group, run
  alone once the views were built and committed, passes 7 of 7; its
  record group fails against R14's recorded figures, and runs/signoff.csv
  was not recorded again.
- ec_full's utilization is 52.0% routed (R22e2) against 45% within 5
  points (`make utilization`), with the die already at the top of the
  specification's range (3.236 of 3.10 to 3.24 mm2). In R17's routed
  cells, flip-flops took 44% of the area, logic 32%, repair buffers 12%,
  the clock tree 6%, hold delay cells 2%. The sign-off command does not
  judge it; `make utilization` fails on it, and signoff/pending lists it.
- The repair on the final global routes reaches -0.006 ns on R22's
  layout before its legalization, which moves cells up to 79.7 um in the
  packed rows of the centre band and leaves -0.323 ns; a second repair
  and legalization in that stage ended at -0.346 ns (trial E57). The
  routed repair closes what is left on R22, but a layout with more
  endpoints over would need more of it than its bounds allow. On ec_cut
  the flow follows that legalization, and the one after the clock tree,
  with detailed improvement (CTS_IMPROVE, GRT_REPAIR_IMPROVE); ec_full's
  flow is left as signed off.
- `make signoff` has not passed, because ec_cut is not closed (R24
  above). ec_full alone was built from an empty build folder and signed
  off in run R23 (`make handoff-ec_full`, then the sign-off command), with
  R22e2's figures. The committed hand-off views of ec_full are R22e2's
  (equal to R23's); ec_cut's are R24's, not signed off.
- ec_cut's outline now loses 45 rows (170.10 um), at least the 12% of the
  height that the next stepping's decoder takes, where R24's lost 44
  (166.32 um), 0.60 um short. ec_cut has been built again only to
  placement on the new outline, so its committed hand-off views and the
  pin tables of the integration notes are still R24's, whose north pins
  stand 3.78 um higher.
  The slow and fast hand-off parasitics now scale capacitance alone, by
  1.12 and 0.88, as sign-off does. The committed models and the clock
  figures of the integration notes were written with resistance and
  capacitance scaled by 1.11 and 0.89.
- The size is 1.79 times the plan's 34,000 logic cells (60,909 for the committed RTL; runs/r1_first_synthesis.rst).
- Two mutants survive in the mutants group (commit d30dc68), and both fail
  the project's own checks. The clock-gate enable of entry 7 of lane 0's
  queue stuck at 1 (`rtl/ec_queue.sv:64`) reloads an entry whose word has
  always left the queue before the next arrives, so it changes power
  only; the assertion that `make gating` binds into every testbench run
  compares each gate enable of Table 3a with its load cycles, and fails on
  that mutant written into a copy of the RTL (`make gating-bad`). The lost
  reset of `u_frame.ring_clearing` (`rtl/ec_frame.sv:533`) changes only
  what the clearing leaves in ring words that no read reaches before a
  sample writes them; the clearing checker (tb/ec_clearing.sv, bound by
  `make gating`) holds every memory's writes after reset to plan Table 7a
  and fails on that mutant (`make clearing-bad`, "u_ring word 0 not
  cleared in cycle 2 after reset release"), which the testbench alone
  passes. The sign-off command counts neither check, because both reach
  inside the design.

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
| `make cts`, `make route`, `make eco`, `make gds` | ec_full through the clock tree, the route stage and its repair on the final global routes, detailed route (with fill), repair on the extracted routed layout, and GDS; `route-cut`, `eco-cut` and `gds-cut` for ec_cut |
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
