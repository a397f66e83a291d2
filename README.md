# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full after global placement](doc/images/ec_full_placed.png)

The picture shows `ec_full` after global placement (run R4 in runs/): lane 0's
weight memories at the south edge, lane 1's below the cut line at the north,
the ring, echo, error and state memories bounding the centre band, and the
pins on their edges.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off yet: the
sign-off command has only run its function groups on this design.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, commit a236fd5 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,072 | testbench workload run, commit a236fd5 |
| Throughput | 18 cycles a sample | 18 | testbench workload run, commit a236fd5 |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff --only bench`, commit a236fd5 |
| Coverage of lines and branches | 90% | pass | `signoff --only coverage` in CI, commit 6941c5a |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 3 survivors listed below | `signoff --only mutants` in CI, commit 6941c5a |
| Logic cells | about 34,000 (ceiling 68,000) | 55,440 | `make synth`, commit 4821106, run R6 |
| Utilization, ec_full | about 45% | 43.9% | placement check, commit 65aa56f, run R4 |
| Die, ec_full | from synthesis | 2,206.56 x 1,345.68 um (2.969 mm2) | flow/tcl/outline.tcl, run R4 |
| Die, ec_cut | top 12% removed, about 55% | 2,206.56 x 1,183.14 um (2.611 mm2), 52.4% computed from run R4's cell area, not placed | flow/tcl/outline.tcl, run R4 |
| Setup, slow corner, 7.233 ns, func | no negative slack | -1.68 ns (TNS -422 ns) at placement, ideal clocks, trial tree | run R6, commit 4821106 |
| Hold, fast corner | no negative slack | not run | |
| Static IR drop | 3% per rail | not run on this netlist | |
| Scan | 8 chains, full scan | 8 chains of 785 to 787 flip-flops, ends in the south band | placement check, run R3 (stitched, not yet simulated) |
| Routing, DRC, LVS, antennas | clean | not run | |

## Open items

- Timing is not closed. After the step unit and lane queue changes (run R6)
  the functional slack at placement is -1.68 ns, with about 1,200 endpoints
  between -1.1 and -1.9 ns in every unit. Synthesis maps against a critical
  delay of about 229 ns that ABC reports, so no path is mapped for the
  period; that is the next fix, before further RTL changes
  (runs/r6_step_and_queue.rst). Global
  route of run R5 left 3,005 overflows at the pin rows of `u_err` and
  `u_state`, and detours there give -13.6 ns on lane 0's multiplier.
- No clock tree, routing, GDS or sign-off run of the layout exists yet, for
  either outline. The cut outline has been floorplanned (pins and grid) but not
  placed.
- The size is 1.62 times the plan's 34,000 logic cells (runs/r1_first_synthesis.rst).
- Three mutants survive: a Booth digit of the lane multiplier
  (`rtl/ec_cmul.sv:154`), the operand load enable of the update pass
  (`rtl/ec_lane.sv:292`) and a bit of the engine's fill counter
  (`rtl/ec_fft.sv:100`). With each one switched on, every top output was
  logged in every cycle of all twelve runs and equalled the unmutated
  design's. The reasons found: the Booth row builder tests the digit's
  "one" flag before its "two" flag; the load enable only saves power, since
  every operand used is loaded in the cycle before its use either way; the
  counter bit raises the engine's valid 16 times in the first period after
  reset, which the sequencer ignores. No added case can change an output, so
  the tests are unchanged; no formal proof of this was completed (the
  sign-off's own proof ran out of frames or cut the multiplier out).
- RTL freeze is not declared: the synthesis delay target above may still
  call for RTL changes.
- Not yet landed: the stages after placement (clock tree with repair,
  global route with repair, detailed route, fill, GDS) and `make signoff`.
  The project's own checks (`make checks`) have run on placed databases
  only; the clock report needs a clock-tree database, which the flow does
  not yet make (it ran on one made outside the flow, see doc/checks.rst).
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
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit and wrappers |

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
