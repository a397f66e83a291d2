# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full routed, run R8](doc/images/ec_full_routed.png)

The picture shows `ec_full` routed (run R8 in runs/, drawn from its GDS by
flow/routed_image.py): Metal2 blue, Metal3 green, Metal4 orange, Metal5 red,
macros solid. Lane 0's weight memories lie at the south edge, lane 1's below
the cut line at the north, and the ring, echo, error and state memories
bound the centre band. `ec_cut` is in doc/images/ec_cut_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off: the
sign-off command's verdict on both levels in run R8 is FAIL, on the items now
listed in signoff/pending. Run R8 used the flow of commit e1b4512 with the
global-route change of e190d94, and the sign-off configuration of 8279920.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, run R8 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,072 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff` bench group, commit 8279920, run R8 |
| Coverage of lines and branches | 90% | pass | `signoff` coverage group, run R8; CI of 8279920 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 4 survivors listed below | `signoff` mutants group, run R8 |
| Logic cells | about 34,000 (ceiling 68,000) | 56,003, 6,510 flip-flops | `make synth`, commit 8279920, run R8 |
| Die, ec_full | from synthesis at 45% | 2,326.56 x 1,277.64 um (2.973 mm2) | flow/tcl/outline.tcl, run R8 |
| Die, ec_cut | top 12% removed, about 55% | 2,326.56 x 1,122.66 um (2.612 mm2) | flow/tcl/outline.tcl, run R8 |
| Utilization, final layout | 45% (full), 55% (cut), within 5 points | 52.6% and 62.7%: missed | `make utilization`, run R8 |
| Setup, slow corner, 7.233 ns, func | no negative slack | placed -0.179 ns (ec_full), -0.412 ns (ec_cut), ideal clocks; routed -3.994 ns (515 endpoints) and -4.550 ns (536) | run R8 (placed: func.sdc; routed: `signoff` slack group) |
| Hold, all corners | no negative slack | -0.082 ns fast, -0.173 ns slow (ec_full); -0.344 ns slow (ec_cut) | `signoff` slack group, run R8 |
| Slew and capacitance | Liberty limits | over on 85 and 6 pins (ec_full), 287 and 40 (ec_cut) | `signoff` electrical group, run R8 |
| Clock-pin slew, typical | 150 ps | 443.9 ps on 11 pins (ec_full), 291.3 ps on 16 (ec_cut) | `signoff` clocks group, run R8 |
| Macro clock advance | about 0.8 ns | 0.683 to 0.997 ns, mean 0.811 (ec_full, slow) | `make clock-report`, run R8 |
| Static IR drop, power | 3% per rail | pass | `signoff` ir and power groups, run R8 |
| Scan | 8 chains, full scan | 8 chains of 785 to 787 flip-flops (placed, simulated) | `make checks`, commit f42f17c |
| Routing, antennas, LVS | clean | pass on both levels | `signoff` routing, antenna and lvs groups, run R8 |
| DRC | clean | pass on both levels | `signoff` drc group, run R8 |
| Power, workload activity | none set | 111.9 mW (ec_full), 115.3 mW (ec_cut) | `signoff` power group, run R8 |

## Open items

- Timing is not closed on either outline. Placement meets the placed
  target of -0.36 ns (func -0.179 ns on ec_full), but the routed layout misses
  setup by about 4 ns: the placer spreads units across the macro rows, and
  their vertical wires then pass only through the channels, so every
  estimate before extraction reads them short (runs/r8_first_full_pass.rst).
  Hold misses at the SRAM data inputs, slew, capacitance and clock-pin slew
  come from the same lack of a repair on extracted parasitics. The next
  steps are fences that keep each unit in its band, and a repair stage on
  the routed layout. Two trials of that stage on R8's ec_full: with the
  extraction in the same session the router stopped (DRT-1010); with it in a
  session of its own the layout routed with 0 violations but 37 antenna
  nets, hold reached +0.030 ns on the estimate, and sizing gained only
  0.04 ns of setup. It is not in the flow.
- R8's ec_cut was routed before the global-route repair lost its buffer
  removal (e190d94). Rebuilt from a clean checkout (run R9), ec_cut ends
  that stage at -4.555 ns against R8's -2.238 ns, so the committed flow
  does not yet reproduce R8's ec_cut; ec_full's figures were reproduced
  exactly through that stage.
- Utilization at the final layout is 52.6% (ec_full) and 62.7% (ec_cut),
  above the 45% and 55% that size the outline; the outline was sized from
  0.98 mm2 of cells, and the final layout holds 1.151 mm2. `make utilization`
  fails on it.
- The size is 1.65 times the plan's 34,000 logic cells (runs/r1_first_synthesis.rst).
- Four mutants survive in the sign-off run of R8: a Booth digit of the lane
  multiplier (`rtl/ec_cmul.sv:154`), the operand load enable of the update
  pass (`rtl/ec_lane.sv:292`), a bit of the engine's fill counter
  (`rtl/ec_fft.sv:100`), and `u_lane0.active` stuck at 1 in the update-busy
  term (`rtl/ec_lane.sv:152`), new in this run. Read from the RTL, the
  fourth reaches only the step unit's clock-gate enable, since the lane's
  update slots also test `active`; it keeps the step unit clocked between
  update passes, where nothing reads its outputs without their valid. That
  makes it a power-only change, so no test was added; it was not simulated
  with every output logged as the others were. For the first three, every top output was logged in every cycle
  of all twelve runs with each one switched on and equalled the unmutated
  design's. The reasons found: the Booth row builder tests the digit's "one"
  flag before its "two" flag; the load enable only saves power, since every
  operand used is loaded in the cycle before its use either way; the counter
  bit raises the engine's valid 16 times in the first period after reset,
  which the sequencer ignores. No formal proof of this was completed.
- RTL freeze is not declared: the routed timing may still call for RTL
  changes.
- The sign-off verdict of run R8 is FAIL on both levels, on slack, clocks and
  electrical, and on record, for which runs/signoff.csv had no row yet; every
  other group passed or had nothing to judge (rebuilt, frozen, levels,
  faults). The three misses now stand in signoff/pending with their figures
  (a run of those three groups on ec_full reads them OPEN), and a
  `--record` run wrote runs/signoff.csv.
  Excerpts: runs/r8_signoff_ec_full.txt and runs/r8_signoff_ec_cut.txt.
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
| `make cts`, `make route`, `make gds` | ec_full through the clock tree, detailed route (with fill) and GDS; `route-cut` and `gds-cut` for ec_cut |
| `make final` | both outlines to GDS, routed timing one mode and corner a session, and the routed pictures |
| `make signoff` | `make final`, the own checks, then the sign-off command on both levels, each in build/signoff/LEVEL |
| `make check-pins` | proves that W, E and S pins keep their positions and N pins their order |
| `make checks` | the project's own checks: scan shift simulation of both outlines, four-state reset simulation, utilization by outline, pin proof, clock report, targets the sign-off command does not measure (doc/checks.rst) |
| `make checks-bad` | each of those checks on its bad input, where it must fail |
| `tb/unit/run.sh` | unit benches of the engine, multiplier, step unit and wrappers |
| `tests/formal/ec_step_equiv.sh` | proves the step unit equal to its version before the shift clamp was split into cases |
| `tools/signoff_excerpt.sh LOG RUN` | the short excerpt of a sign-off run's report that runs/ keeps |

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
