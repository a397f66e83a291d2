# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R12](doc/images/ec_full_routed.png)

The picture shows `ec_full` as routed in run R12 (flow of commit f724060,
`make final ECO_REPAIR=0`): Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 supply straps grey, macros dark green. Lane 0's weight memories lie at the south edge and lane 1's
below the cut line at the north, the ring, echo, error and state memories
bound the center band, and each band holds its own units. The strip above
the cut line is empty in the full outline. The placed picture of the same
floorplan is doc/images/ec_full_placed.png (trial E10, `make image`), and
the routed ec_cut of run R14 (routed in four router iterations, flow of
commit 39097a4) doc/images/ec_cut_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off.

- `ec_full`: the last sign-off run is R12's (flow of commit f724060, R10's
  synthesis netlist), routed to 0 violations and signed off as routed. Its
  verdict was FAIL on record only, which a `--record` run then renewed;
  slack, clocks and electrical are open on the items of signoff/pending
  (runs/r12_route_to_signoff.rst).
- `ec_cut`: the first sign-off run of the current floorplan is R14's (flow
  of commit 39097a4, the same netlist), on a layout whose detailed route was
  stopped after its fourth iteration (`DRT_END_ITER=3 DRT_REROUTE_ROUNDS=0
  DRT_ANTENNA_ROUNDS=0` on make's command line) with 14,233
  violations left, so that both outlines have a GDS and a full sign-off report. Its
  verdict is FAIL on routing, antenna, drc and lvs, which that
  route leaves, with slack, clocks and electrical open; every miss stands
  in signoff/pending (runs/r14_calibrated_route.rst,
  runs/r14_signoff_ec_cut.txt).
- The committed flow's route stage and its repair on the final global
  routes plan on layer capacitances calibrated to the extraction (commit
  01eab1f): on that estimate, R14 left ec_full at -2.001 ns (TNS -287.8 ns)
  and ec_cut at -2.108 ns (TNS -248.3 ns) before the detailed route, where
  R12's route stage read -3.137 ns (TNS -747.5 ns). R14's ec_full was still
  in its detailed route (725 violations after 16 iterations in 4 h 18 min)
  when these figures were taken.

The committed RTL is frozen (doc/plan.rst, section 11): it is R12's, and
the two RTL changes that the timing reports call for are listed there.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, runs R12 and R14 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,072 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff` bench group, run R14 (commit 39097a4) |
| Coverage of lines and branches | 90% | 100% of lines, 99.3% of branches | `signoff` coverage group, runs R12 and R14 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (one proved equivalent), 18 of 20; 3 survivors listed below | `signoff` mutants group, run R14 |
| Logic cells | about 34,000 (ceiling 68,000) | 56,003, 6,510 flip-flops | `make synth`, run R10 (the netlist of R12 and R14) |
| Die, ec_full | from synthesis at 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R12 |
| Die, ec_cut | top 12% removed, about 55% | 2,326.56 x 1,224.72 um (2.849 mm2) | `make utilization`, run R14 |
| Utilization | 45% (full), 55% (cut), within 5 points | 44.7% (ec_full, R12) and 54.6% (ec_cut, R14), both routed: standard cells over the core less the macros | `make utilization`, runs R12 and R14 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full (R12): -2.876 ns, 584 endpoints, TNS -338.8 ns; ec_cut (R14, routed in four iterations): -2.223 ns, 328 endpoints, TNS -174.5 ns | `signoff` slack group |
| Hold, all corners | no negative slack | ec_full (R12): -0.069 ns fast on 45 endpoints, -0.036 ns typical, -0.027 ns slow; ec_cut (R14): -0.039 ns fast on 3 endpoints | `signoff` slack group |
| Slew and capacitance | Liberty limits | ec_full (R12): slew over on 66 pins at the slow corner (worst 4.093 ns against 2.507) and 6 at the typical, capacitance within; ec_cut (R14): slew over on 46 pins (worst 3.243 ns), capacitance on 2 (347.9 fF against 300) | `signoff` electrical group |
| Clock-pin slew, typical | 150 ps | ec_full (R12): 192.6 ps on 3 of 6,510 pins; ec_cut (R14): 163.7 ps on 1 | `signoff` clocks group |
| Macro clock advance | about 0.8 ns | slow corner, mean 1.021 ns, 0.853 to 1.267 ns (ec_full, R12), mean 0.934 ns, 0.765 to 1.182 ns (ec_cut, R14); the twelve delay steps at the macro root end short of 0.8 | `make checks` clock report |
| Static IR drop, power | 3% per rail | ec_full (R12): 0.154% VDD, 0.181% VSS; ec_cut (R14): 0.163% VDD, 0.153% VSS | `signoff` ir and power groups |
| Scan | 8 chains, full scan | 8 chains of 813 to 815 flip-flops, shifted in simulation on R12's routed ec_full and R14's routed ec_cut | `make checks` scan-sim |
| Routing, antennas, LVS | clean | ec_full (R12): pass; ec_cut (R14, four router iterations): 13,275 router-check violations, 4,456 shorts, 62 antenna nets, LVS 318 shorts | `signoff` routing, antenna and lvs groups |
| DRC | clean | ec_full (R12): pass; ec_cut (R14, four router iterations): 2,276 markers of 10 rules, mostly Metal2 to Metal4 spacing | `signoff` drc group |
| Power, workload activity | none set | 103.3 mW (ec_full, R12); 105.4 mW (ec_cut, R14) | `signoff` power group |

## Open items

- Timing is not closed. R12's routed ec_full misses setup by 2.876 ns at
  sign-off (584 endpoints) and R14's ec_cut by 2.223 ns (328 endpoints). On the
  calibrated estimate after the repair on the final global routes, 764
  endpoints of ec_full miss: the engine's input registers from lane 1's
  estimate queue across the upper macro row (-2.001 ns, an o21ai_1 of the
  read multiplexer driving 0.245 pF), the lane multipliers' first stage
  (lane 0 -1.837 ns, lane 1 -1.503 ns; 32 cells, and its last gate drives a
  long wire to the register), the step unit's pair registers (-0.975 ns),
  u_err's address, the sequencer's data clock gate and the engine's
  butterfly lines. The kit's o21ai, a22oi, a221oi and xnor2 come in one
  size only, so such drivers need a buffer beside them. Records:
  runs/r12_route_to_signoff.rst and runs/r14_calibrated_route.rst.
- Both repairs at global route lose 0.1 to 0.5 ns in their own incremental
  route after legalization (R14's ec_full: -1.459 ns repaired, -2.001 ns
  after 9_repair's route).
- The detailed route of the calibrated flow is slow: R14's ec_full started
  at 54,039 violations (R12: 33,954) and had 725 left after 16 iterations in 4 h 18 min; ec_cut's
  fell to 11,249 after six iterations of about 20 minutes each before that
  run was stopped and routed again with four iterations.
- The repair on the routed layout (flow/tcl/eco.tcl) is off by default
  (`ECO_REPAIR = 0`). Each kind of change is now bounded, and on R12's
  ec_full it routed 222 nets clean in 40 minutes, closed hold, and took
  setup to -2.704 ns on 568 endpoints and the slow slew misses to 50 pins
  at sign-off, with DRC, LVS and equivalence passing (trial E26). Its
  worst slew pin got worse (4.173 against 4.093 ns), and it has not run on
  the current route stage (runs/e25_eco_stage.rst).
- A head register for the lane queue (commit c2dab7f) was taken out again
  (commit 93a9ec2): its netlist did not pass the route stage at 0.5 or 0.4
  on Metal2 (trials E14, E15, GRT-0232 after lane 0's multiplier nets
  detoured).
- ec_cut's signed-off layout is routed in four iterations only: 13,275
  router-check violations and 4,456 shorts (lvs: 318 shorted groups), 62
  antenna nets and 2,276 DRC markers, mostly in the two lane bands, where
  the lanes' multipliers and their repair buffers lie.
- The macro clock advance is about 1.0 ns against the plan's 0.8 ns:
  twelve delay steps at the macro root are not enough, and the rows
  differ by up to 0.4 ns (R12's ec_full: mean 1.021 ns, lane 0's weights
  1.14 ns, lane 1's 0.85 ns; R14's ec_cut: mean 0.934 ns).
- The size is 1.65 times the plan's 34,000 logic cells (runs/r1_first_synthesis.rst).
- Three mutants survive in the sign-off runs of R12 and R14: the operand load enable of
  the update pass (`rtl/ec_lane.sv:292`), a bit of the engine's fill
  counter (`rtl/ec_fft.sv:100`), and `u_lane0.active` stuck at 1 in the
  update-busy term (`rtl/ec_lane.sv:152`). The sign-off command proved
  a fourth, a Booth digit of the lane multiplier (`rtl/ec_cmul.sv:154`),
  equivalent in both runs; in the function groups of the committed RTL it
  is counted as a survivor. Read from the RTL, the third reaches only the
  step unit's clock-gate enable, since the lane's update slots also test
  `active`; it keeps the step unit clocked between update passes, where
  nothing reads its outputs without their valid. That makes it a
  power-only change, so no test was added; it was not simulated with
  every output logged as the others were. For the first two and the
  Booth digit, every top output was logged in every cycle of all twelve
  runs with each one switched on and equalled the unmutated design's. The
  reasons found: the Booth row builder tests the digit's "one" flag before
  its "two" flag; the load enable only saves power, since every operand
  used is loaded in the cycle before its use either way; the counter bit
  raises the engine's valid 16 times in the first period after reset,
  which the sequencer ignores. No formal proof of the load enable or the
  counter bit was completed.
- Two timing details differ between the RTL and the model and are not reached
  by any run: when STATUS.underrun becomes readable after a ring read, and
  which ring reads an ALIGN accepted in the same cycles affects. The
  specification follows the RTL.

## Using the repository

The tools needed are those of the machine image: Yosys, OpenROAD, Verilator,
Icarus, KLayout, ORFS (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Python 3
with numpy, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-check, case freshness, sign-off function groups, flow through global placement with its checks, pin proof, early sign-off of both levels |
| `make cases` | regenerates tests/cases from model/make_cases.py |
| `make bench` | the twelve testbench runs through `signoff --only lock,design,bench` |
| `make synth`, `make synth-units` | flat synthesis, and the per-unit count |
| `make place`, `make grt`, `make image` | ec_full through placement, global route and the layout picture |
| `make place-cut` | the same for ec_cut |
| `make cts`, `make route`, `make eco`, `make gds` | ec_full through the clock tree, the route stage and its repair on the final global routes, detailed route (with fill), repair on the extracted routed layout, and GDS; `route-cut`, `eco-cut` and `gds-cut` for ec_cut |
| `make final` | both outlines to GDS, routed timing one mode and corner a session, and the routed pictures |
| `make final ECO_REPAIR=1` | the same with the repair stage on the extracted routed layout, which is off by default (runs/e25_eco_stage.rst) |
| `make signoff` | `make final`, the own checks, then the sign-off command on both levels, each in build/signoff/LEVEL |
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit and wrappers |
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
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |
