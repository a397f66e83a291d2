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
`make final`): Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
TopMetal1 supply straps grey, macros dark green. Lane 0's weight memories lie at the south edge and lane 1's
below the cut line at the north, the ring, echo, error and state memories
bound the center band, and each band holds its own units. The strip above
the cut line is empty in the full outline. The placed picture of the same
floorplan is doc/images/ec_full_placed.png (trial E10, `make image`), and
the routed ec_cut of run R8, in the earlier floorplan,
doc/images/ec_cut_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off. The last
sign-off run of `ec_full` is R12's: the flow of commit f724060 from R10's
synthesis netlist, routed to the end with 0 violations, and signed off as
routed, without the repair stage on the routed layout (`ECO_REPAIR=0`),
whose own detailed route had not converged (runs/r12_route_to_signoff.rst).
Its verdict is FAIL: slack, clocks and electrical are open on the items of
signoff/pending, and record failed because runs/signoff.csv still held R8's
figures, which a `--record` run of the figure-giving groups then replaced.
R12's ec_cut was routed globally and then in detail down to 2
violations, where its detailed route stayed from the 30th to the 42nd
iteration and was still running when these figures were taken: ec_cut has no signed-off layout of
the current floorplan, and its rows below and in signoff/pending keep
run R8's figures, in the earlier floorplan.
The committed RTL is R12's. The committed flow adds a repair stage on the
final global routes (commit e38e7bb), which has run on R12's route-stage
database only (trial E13). A head register for the lane queue (commit
c2dab7f) was taken out again (commit 93a9ec2), since its netlist did
not pass the route stage (trials E14 and E15).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, run R12 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,072 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff` bench group, run R12 (commit f724060)|
| Coverage of lines and branches | 90% | 100% of lines, 99.3% of branches | `signoff` coverage group, run R12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (one proved equivalent), 18 of 20; 3 survivors listed below | `signoff` mutants group, run R12 |
| Logic cells | about 34,000 (ceiling 68,000) | 56,003, 6,510 flip-flops (R12's netlist); 56,268 and 6,574 in trial E14's netlist with the head register | `make synth`, runs R10 and E14 |
| Die, ec_full | from synthesis at 45% | 2,326.56 x 1,391.04 um (3.236 mm2), core 2,311.20 x 1,375.92 um | `signoff` placement group, run R12 |
| Die, ec_cut | top 12% removed, about 55% | 2,326.56 x 1,224.72 um (2.849 mm2) | flow/tcl/outline.tcl, run R10 |
| Utilization | 45% (full), 55% (cut), within 5 points | 44.7% (ec_full, routed) and 53.0% (ec_cut, after the route stage): standard cells over the core less the macros | `make utilization`, run R12 |
| Setup, slow corner, 7.233 ns, func | no negative slack | ec_full routed (R12, no routed repair): -2.876 ns, 584 endpoints, TNS -338.8 ns; after the route stage -1.351 ns (ec_full) and -0.911 ns (ec_cut) on the flow SDC and global-route parasitics; ec_cut routed in R8's floorplan -4.550 ns | `signoff` slack group, run R12; route_timing.rpt |
| Hold, all corners | no negative slack | ec_full (R12): -0.069 ns fast on 45 endpoints, -0.036 ns typical, -0.027 ns slow; ec_cut (R8) -0.344 ns slow | `signoff` slack group |
| Slew and capacitance | Liberty limits | ec_full (R12): slew over on 66 pins at the slow corner (worst 4.093 ns against 2.507) and 6 at the typical, capacitance within; ec_cut (R8) 287 slew and 40 capacitance | `signoff` electrical group |
| Clock-pin slew, typical | 150 ps | ec_full (R12): 192.6 ps on 3 of 6,510 pins; ec_cut (R8) 291.3 ps on 16 | `signoff` clocks group |
| Macro clock advance | about 0.8 ns | ec_full (R12, routed, placement estimates): mean 1.021 ns, 0.853 to 1.267 ns; the twelve delay steps at the macro root end short of 0.8 | `make checks` clock report, run R12 |
| Static IR drop, power | 3% per rail | ec_full (R12): 0.154% VDD, 0.181% VSS, pass | `signoff` ir and power groups |
| Scan | 8 chains, full scan | 8 chains of 813 to 815 flip-flops on R12's routed ec_full, shifted in simulation | `make checks` scan-sim, run R12 |
| Routing, antennas, LVS | clean | pass on ec_full (R12) and on ec_cut (R8) | `signoff` routing, antenna and lvs groups |
| DRC | clean | pass on ec_full (R12) and on ec_cut (R8) | `signoff` drc group |
| Power, workload activity | none set | 103.3 mW (ec_full, R12); 115.3 mW (ec_cut, R8) | `signoff` power group |

## Open items

- Timing is not closed. R12's routed ec_full misses setup by 2.876 ns at
  sign-off (584 endpoints). The worst paths run from lane 1's estimate
  queue through its read multiplexer to the engine's input register,
  about 1.6 mm across the upper macro row, where weak gates drive the
  crossing. Next come the lane multipliers' first stage (sum and carry of
  u_cmul, about 31 gate levels) and the step unit's pair registers; on
  these the capture clock often arrives earlier than the launch clock,
  since register latencies spread over 0.604 ns (3.001 to 3.604 ns at the
  slow corner). Records: runs/r11_tree_and_channel.rst and
  runs/r12_route_to_signoff.rst.
- The repair stage on the routed layout (flow/tcl/eco.tcl) ran on R12's
  ec_full and took setup from -2.154 to -2.015 ns on the nominal extraction
  (it could not buffer the queue path, RSZ-0075) and hold to +0.050 ns.
  Routing the 2,556 nets that it changed began with 55,465 violations, and
  that detailed route had not converged when R12's layouts went to
  sign-off, so R12 was signed off as routed (`ECO_REPAIR=0`). The
  repair stage needs fewer changed nets, or the repair done before the
  detailed route.
- The route stage is now followed by a repair on the final global routes
  in a session of its own (commit e38e7bb): the router's antenna repair
  had taken R12's ec_full from -0.786 to -1.351 ns after the stage's
  timing repair, and the new stage brought it to -0.566 ns (trial E13).
  No layout with it is routed in detail.
- The lane queue's head word in a register of its own, loaded a cycle
  ahead so that the crossing to the engine runs between registers and
  every port keeps its word in every cycle (commit c2dab7f: twelve runs
  with a simulation assertion against the old read multiplexer, coverage
  and mutants as before), was taken out again (commit 93a9ec2). Its
  netlist did not pass the route stage: at 0.5 on Metal2 (trial E14) the
  first global route needed 42 extra iterations (R12: 6) and the
  incremental route after repair_design stopped with GRT-0232; at 0.4
  (trial E15) the first route converged, but nets of lane 0's multiplier
  were taken far round their pins (-15.3 ns before repair) and a later
  incremental route stopped the same way. Lane 0's band in that placement
  is the next thing to read.
- ec_cut of the current floorplan has no signed-off layout: R12's detailed
  route held 2 violations from its 30th to its 42nd iteration and was
  still running when these figures were taken.
- The macro clock advance is about 1.0 ns against the plan's 0.8 ns:
  twelve delay steps at the macro root are not enough, and the rows
  differ by up to 0.4 ns (lane 0's weights 1.14 ns, lane 1's 0.85 ns).
- The size is 1.65 times the plan's 34,000 logic cells (runs/r1_first_synthesis.rst).
- Three mutants survive in R12's sign-off run: the operand load enable of
  the update pass (`rtl/ec_lane.sv:292`), a bit of the engine's fill
  counter (`rtl/ec_fft.sv:100`), and `u_lane0.active` stuck at 1 in the
  update-busy term (`rtl/ec_lane.sv:152`). The sign-off command proved
  a fourth, a Booth digit of the lane multiplier (`rtl/ec_cmul.sv:154`),
  equivalent in this run; in the function groups of the committed RTL it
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
- RTL freeze is not declared. The routed timing calls for RTL work: the
  lane queue's crossing to the engine (the head register above), and the
  lane multiplier's first stage, which is deeper than the period allows at
  the slow corner once the clock tree's skew is counted (R12 -0.823 ns
  after the tree, E14 -1.915 ns).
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
| `make final ECO_REPAIR=0` | the same without the repair stage on the routed layout, as run R12 was signed off |
| `make signoff` | `make final`, the own checks, then the sign-off command on both levels, each in build/signoff/LEVEL |
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit and wrappers |
| `tests/formal/ec_step_equiv.sh` | proves the step unit equal to its version before the shift clamp was split into cases |
| `tools/signoff_excerpt.sh LOG RUN` | the short excerpt of a sign-off run's report that runs/ keeps |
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
