# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R17](doc/images/ec_full_r17_routed.png)

The picture shows `ec_full` as routed in run R17 (flow of commit 4a45a44,
netlist of commit 1d11926, 0 router violations and 0 antenna nets), drawn
from its GDS by flow/routed_image.py: Metal2 blue, Metal3 green, Metal4
orange, Metal5 red, TopMetal1 supply straps grey, macros dark green. Lane
0's weight memories lie at the south edge and lane 1's at the north edge,
the ring, echo, error and state memories and the two history memories
bound the centre band, and each band holds its own units. Earlier
pictures: R16's ec_full (doc/images/ec_full_r16_routed.png, detailed route
capped at seven iterations), R12's (doc/images/ec_full_routed.png) and
R14's ec_cut (doc/images/ec_cut_routed.png).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off.

The committed RTL adds the register stages of doc/plan.rst, sections 11.1
to 11.3, to the band crossing revision of section 11: every register path
that calibrated placement put above 90% of the period in run R16 got a
stage or a written reason (the lane product in four stages, the weight
add, accumulator and shift split, operand B and the twiddle tables as
Booth digits, the engine's decodes and the queues' head words registered).
The loop takes 1,077 of its 1,152 cycles. Section 11.4 corrects
LOOP_CYCLES for a block that ends at the sample rule's edge, and section
11.5 shortens the step control's third stage with every cycle kept,
proved equal to the module before it (`make step-proof`). The committed
flow places at a target density of 0.75 with lane bands of 120 um in
ec_full (section 8.2), splits clock nets to Liberty's fanout of 8 and to
leaf spans of 300 um, and repairs slew and capacitance again after the
route stage's timing repair (runs/r19_clock_split_and_routed_repair.rst).

- Run R20 (flow of commit 5b7ad27, RTL of commit e15edd4, the committed
  RTL) has the best figures of any run before detailed routing: -0.213 ns
  placed, -0.412 ns after the clock tree (hold +0.021 ns), and -0.649 ns
  (TNS -11.5 ns, hold 0.000 ns) after the repair on the final global
  routes, where R17 read -1.230 ns. Its detailed route, at 14 threads,
  went 44,945, 27,055, 27,035, 13,828, 12,232 and 11,651 violations in
  its first six iterations and was stopped, stalled, after 2 h 59 min
  (R17 reached 2,010 in its fourth), so the committed RTL has no routed
  layout or sign-off run. Its placement packs more 20 um bins full than
  R17's (306 against 244 after the route stage).
- Where R20's detailed route stalled (runs/r21_cells_over_macros.rst): a
  third of its violations after its second iteration lie in three 100 um
  bins in front of the weight memories. The placer takes each band's
  region as its bounding box, macros included, and left 4,735 cells over
  the macros, which legalization packed in front of their pins. Taking
  them off the macros with a pass without the regions gave the best
  placement so far (trial E52: -0.069 ns placed, -0.163 ns after the
  clock tree), but let cells cross the macro rows, and the global route
  detoured round them (-19.366 ns before the route stage's repair).
  Trial E54 puts every cell that left its band back and legalizes inside
  the fences: its route stage's global route converged in 6 extra
  iterations on 6.54 m (R20: 11, 6.85 m), and after 9_repair it reads
  -1.067 ns (TNS -10.0 ns, hold -0.030 ns; R20 -0.649 ns, TNS -11.5 ns)
  with 888 packed 20 um bins against R20's 1,137. E54 is in the flow
  behind `PLACE_CELLS_OFF_MACROS = 1` (off by default, so the committed
  flow is still R20's). Its detailed route, stopped as a test after
  three iterations, left
  31,668, 12,231 and 10,913 violations (R20: 44,945, 27,055 and 27,035;
  R17, which routed clean: 33,372, 13,129 and 13,065), in 18 minutes at
  14 threads.
- The latest sign-off runs are of R17's ec_full (flow of commit 4a45a44,
  netlist of commit 1d11926, before sections 11.4 and 11.5), as routed
  and after the scripted repair on the routed layout (`ECO_REPAIR = 1`,
  run R17e). As routed: setup -0.661 ns on 49 of 18,323 endpoints, hold
  -0.022 ns on 2, recovery -0.544 ns on 2, slew over on 8 pins,
  capacitance over on 2. After the repair: hold, capacitance and 7 of
  the 8 slew pins pass, but setup reads -0.783 ns on 39 endpoints (TNS
  -6.6 ns), worse than before, because an upsized buffer loaded the gate
  ahead of it and the nets routed again came out longer than estimated.
  Both layouts pass routing, antennas, DRC and LVS (the memories as the
  kit's black boxes), equivalence (6 of 6) and gate simulation of the
  final netlist (24 of 24).
- The recovery miss was the constraints': rst_n's input delay counted from
  the mean clock arrival, whose reference pin added 4.59 ns of clock
  latency to the 5.0 ns bound on the path from the pin. With the input
  delay on the clock alone (commit c13e021) recovery passes on R17's
  layout, as do the sdc, constrained and exceptions groups.
- ec_cut does not pass the route stage: its centre band holds 0.839 of
  its free area with the repair allowance, its placement reads -1.503 ns
  and its global route overflowed after 100 extra iterations (R17), as it
  did with lane bands of 72 um (trial E36) and 75 um (E30).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, RTL of commit 9baf59e (merged as e15edd4) |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,077 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass; case loop_edge (a block ending at the sample rule's edge) passes with `make loop-edge` | `signoff` bench group, RTL of commit 9baf59e; the reset and packets runs reach the ring's timing edges (`make ring-timing-bad`), and every run fails on a monitor word sent twice |
| Coverage of lines and branches | 90% | 100% of lines (1,399), 99.37% of branches (626 of 630) | `signoff` coverage group, RTL of commit 9baf59e |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; the 2 survivors below fail the project's own checks | `signoff` mutants group, RTL of commit 9baf59e |
| Logic cells | about 34,000 (ceiling 68,000) | 60,909, 8,688 flip-flops (commit d30dc68, before section 11.5: 57,463, 8,780) | `make synth`, commit e15edd4 (run R20) |
| Gate simulation, twelve runs | all pass | synthesis netlist: all pass from three random starts and all ones (commits 2ca0122 and c7e7e09, before the merge); final netlists of R17's and R17e's ec_full: 24 of 24 pass | `signoff` gatesim group; runs with --only of R17 and R17e (flow 4a45a44, netlist 1d11926) |
| Equivalence, synthesis to layout | proved | R17's and R17e's ec_full: 6 of 6 items proved (scan_en and scan_mode held at 0); the committed RTL has no routed layout yet | `signoff` equiv group, runs with --only of R17 and R17e (flow 4a45a44, netlist 1d11926) |
| Die, ec_full | 3.10 to 3.24 mm2, at about 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R12; the same die in R15 |
| Die, ec_cut | top 12% removed, 2.728 to 2.852 mm2, about 55% | 2,326.56 x 1,224.72 um (2.849 mm2) | `make utilization`, run R14; the same die in R15 |
| Utilization | 45% (full), 55% (cut), within 5 points | ec_full: 51.9% routed (R17), 51.8% after the route stage of the committed RTL (R20), both outside the target (1.270 mm2 of standard cells in R17 over the core less the macros); ec_cut (R17, after the clock tree): 59.0%; R12's ec_full 44.7% and R14's ec_cut 54.6%, both routed | `make utilization`, runs R17, R20, R12 and R14 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full, R17 as routed: -0.661 ns, 49 of 18,323 endpoints, TNS -6.3 ns; after the routed repair (R17e): -0.783 ns, 39 endpoints, TNS -6.6 ns, worst u_lane0.weight_high_im[0] to weight_new_im[13]. Recovery -0.544 ns on R17 from rst_n's input delay, passing on the same layout with the constraints of commit c13e021. Committed RTL (R20) after the route stage: -0.649 ns on the flow's estimates, not routed. ec_cut (R14, R10's netlist, routed in four iterations): -2.223 ns, 328 endpoints, TNS -174.5 ns | `signoff` slack group, runs with --only of R17 and R17e (flow 4a45a44, netlist 1d11926) |
| Hold, all corners | no negative slack | ec_full: R17 -0.022 ns fast on 2 endpoints (rx_valid to u_frame.first_valid), R17e passes at every corner; ec_cut (R14): -0.039 ns fast on 3 endpoints | `signoff` slack group |
| Slew and capacitance | Liberty limits | ec_full: R17 slew over on 8 pins at the slow corner (clock-gate enables, worst 2.559 ns against 2.507), capacitance 403.1 fF against 300 at u_lane0.stage_b_valid; R17e slew over on 1 pin (u_state A_DIN[20], 0.608 ns against the macro's 0.595), capacitance passes; fanout 16 against 8 at the root of u_frame's ring clock in both (the flow of commit ae88d47 splits such nets: none above 8 after R19's and R20's clock trees). ec_cut (R14): slew over on 46 pins (worst 3.243 ns), capacitance on 2 (347.9 fF against 300) | `signoff` electrical group |
| Clock-pin slew, typical | 150 ps | ec_full (R17 and R17e): 186.0 ps on 12 of 8,756 pins (u_lane0.estimate_valid and its neighbours, on a bottom net of 939 um; the flow of commit ae88d47 leaves no such net above 300 um in R19 and R20, not yet timed at sign-off); port registers' skew 0.529 ns (R17) and 0.522 ns (R17e) against 0.5 on 2 of 227; ec_cut (R14): 163.7 ps on 1 | `signoff` clocks group |
| Macro clock advance | about 0.8 ns | slow corner, mean 1.021 ns, 0.853 to 1.267 ns (ec_full, R12), mean 0.934 ns, 0.765 to 1.182 ns (ec_cut, R14); with a delay chain per macro, 0.746 to 0.840 ns on placement estimates (ec_full, R16, clock tree stage; fast corner 0.226 to 0.476 ns) | `make checks` clock report; R16: the clock tree stage's macro_clock_advance.rpt |
| Static IR drop, power | 3% per rail | ec_full (R17): 0.158% and 0.133% (1.9 mV); ec_cut (R14): 0.163% VDD, 0.153% VSS | `signoff` ir and power groups |
| Scan | 8 chains, full scan | 8 chains of 813 to 815 flip-flops, shifted in simulation on R12's routed ec_full and R14's routed ec_cut | `make checks` scan-sim |
| Routing, antennas, LVS | clean | ec_full (R17 and R17e): routing and antennas pass; LVS passes with the memories as the kit's black boxes. ec_cut (R14, four router iterations): 13,275 router-check violations, 4,456 shorts, 62 antenna nets, LVS 318 shorts | `signoff` routing, antenna and lvs groups |
| DRC | clean | ec_full (R17 and R17e): pass, the memories as the kit's black boxes, density not checked; ec_cut (R14, four router iterations): 2,276 markers of 10 rules, mostly Metal2 to Metal4 spacing | `signoff` drc group |
| Power, workload activity | none set | 128.6 mW (ec_full, R17); 117.4 mW (ec_full, R16); 105.4 mW (ec_cut, R14) | `signoff` power group |

## Open items

- Timing is not closed, and the committed RTL has no routed layout. Run
  R20 of the committed RTL reads -0.649 ns (TNS -11.5 ns) after the route
  stage on the flow's calibrated estimates, worst in lane 0's product
  (u_lane0.u_cmul.p_re[41]); R17's route stage read -1.230 ns and its
  routed layout -0.661 ns at sign-off. R20's detailed route stalled at
  11,651 violations after six iterations and was stopped. At placement 372 endpoints of
  the committed RTL lie above 90% of the period, worst -0.737 ns in the
  lanes (doc/plan.rst, Table 15k).
- The placement packs cells in front of the weight memories' pins: the
  placer leaves cells over the macros inside each band region's bounding
  box (4,735 in R20), and legalization drops them there, filling 100 um
  bins to 0.8 to 0.9 where R20's router stalled. Trials E41 to E52
  (runs/r21_cells_over_macros.rst) end with E54, which lowers the
  packing and the route stage's wire but moves the worst path to the
  engine (-1.067 ns after 9_repair); it has no routed layout yet and is
  off by default (`PLACE_CELLS_OFF_MACROS`).
- The repair on the routed layout (flow/tcl/eco.tcl, `ECO_REPAIR = 1`)
  closed hold, capacitance and 7 of 8 slew pins on R17's layout but left
  setup 0.122 ns worse (run R17e): sizing alone does not close the lanes'
  weight add, and the nets that it routes again come out longer than
  their estimate.
- The route stage's repairs move cells far: legalizing after the timing
  repair of R19's 9_repair moved cells 53,052 um in all and up to 120 um,
  where placement had packed rows full beside the west pins and at the
  weight memories' inner ends, and left slews of up to 4.3 ns into u_ring
  (runs/r19_clock_split_and_routed_repair.rst, section 3). A second
  electrical repair in that stage stopped its incremental global route
  (GRT-0232) and is not in the flow.
- ec_cut does not pass the route stage. Its centre band holds 0.839 of its
  free area with the repair allowance at a die already at the
  specification's ceiling of 2.852 mm2; its global route overflowed after
  100 extra iterations in R17, and with lane bands of 72 um (E36) and
  75 um (E30). Its last layout and sign-off run are R14's, on R10's
  netlist.
- The clock tree's typical clock-pin slew (186.0 ps against 150), port
  register skew (0.522 ns against 0.5) and a root fanout of 16 stand on
  R17e's layout at sign-off. The flow of commit ae88d47 splits the nets
  behind the first and the last; that has not been timed at sign-off.
- ec_full's utilization is 51.9% routed (R17) and 51.8% after the route
  stage of R20, against 45% within 5 points (`make utilization`), with
  the die already at the top of the specification's range (3.236 of 3.10
  to 3.24 mm2). In R17's routed cells, flip-flops take 44% of the area,
  logic 32%, repair buffers 12% (69,000 um2 of them wire repeaters, 678
  of those sg13g2_buf_16), the clock tree 6%, hold delay cells 2%.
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
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, clock gating in the testbench runs, the proof that the engine's first pushes reach no port, the proof that ec_step gives the outputs of its version before stage 3 was shortened, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail, the pin proof on the abstracts included |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit, queue and wrappers |
| `make gating` | the twelve testbench runs with the bound assertion on the lane operand loads, the queue entry loads and the step clock (in `make ci`) |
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
