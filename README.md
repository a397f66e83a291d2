# estuary-ec

estuary-ec is the frequency-domain echo canceller of a same-frequency microwave
backhaul modem. It removes the modem's own transmit echo from the receive
samples before the equalizer, with an overlap-save partitioned-block adaptive
filter of eight 32-tap partitions (256 taps) behind a bulk delay of up to 256
samples. It is one flat block in IHP SG13G2 at 138.24 MHz with ten SRAM macros,
delivered in two outlines from one netlist: `ec_full` for the current stepping
and `ec_cut`, the full outline less the top 12% of its height.

![ec_full placed, trial E10](doc/images/ec_full_placed.png)

The picture shows `ec_full` placed by the committed flow (trial E10, commit
aa57599, `make image`): standard cells
grey, flip-flops blue, macros green, hard placement blockages hatched red,
the channels' soft blockages hatched orange, pins red.
Lane 0's weight memories lie at the south edge and lane 1's below the cut
line at the north, the ring, echo, error and state memories bound the center
band, and each band holds its own units. The strip above the cut line is
empty in the full outline. The routed layouts of run R8, in the earlier
floorplan, are doc/images/ec_full_routed.png and ec_cut_routed.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the commit and run that made it. Nothing is signed off. The last
sign-off run is R8's (flow of commit e1b4512 with the global-route change of
e190d94, sign-off configuration of 8279920), whose verdict on both levels is
FAIL, on the items listed in signoff/pending. Run R10 (commit bf7f2e9)
changed the floorplan and the outline; its route stage did not converge.
Run R11 (commit 3e8675c) sized the clock buffers by tree level, bounded
scan_en in the flow SDC and opened a channel beside u_state; its route
stage's global route converges on both outlines, and the figures below
stop at the end of that stage. Its detailed route was stopped unfinished
(ec_full: 109 violations after 20 iterations), so it has no GDS and no
sign-off run. The committed flow (commit aa57599) also lowers u_err and
u_state by five rows (trial E10); no layout of it is routed in detail.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sample latency | 4 cycles, same for every sample | 4, spread 0 | testbench workload run, `signoff` bench group, run R8 |
| Loop, last sample to estimate three blocks on | at most 1,152 cycles | 1,072 | same |
| Throughput | 18 cycles a sample | 18 | same |
| Testbench, twelve runs on RTL | all pass | all pass | `signoff` bench group, commit 8279920, run R8 |
| Coverage of lines and branches | 90% | pass | `signoff` coverage group, run R8; CI of 8279920 |
| Mutants caught | 26 of 30, 14 of 20 in control | pass, 4 survivors listed below | `signoff` mutants group, run R8 |
| Logic cells | about 34,000 (ceiling 68,000) | 56,003, 6,510 flip-flops | `make synth`, commit 8279920, run R8 |
| Die, ec_full | from synthesis at 45% | 2,326.56 x 1,391.04 um (3.236 mm2) | flow/tcl/outline.tcl, run R10 |
| Die, ec_cut | top 12% removed, about 55% | 2,326.56 x 1,224.72 um (2.849 mm2) | flow/tcl/outline.tcl, run R10 |
| Utilization | 45% (full), 55% (cut), within 5 points | 44.0% and 52.1% at the clock tree (R11); 52.6% and 62.7% on R8's routed layout in its smaller outline | `make utilization`, runs R11 and R8 |
| Setup, slow corner, 7.233 ns, func | no negative slack | R11 placed -0.788 ns (ec_full), -0.703 ns (ec_cut), clock tree -0.852 and -0.781 ns, after the route stage -5.701 and -1.297 ns (flow SDC, global-route parasitics); R8 routed -3.994 ns (515 endpoints) and -4.550 ns (536) | runs R11 and R8 (routed: `signoff` slack group) |
| Hold, all corners | no negative slack | -0.082 ns fast, -0.173 ns slow (ec_full); -0.344 ns slow (ec_cut) | `signoff` slack group, run R8 |
| Slew and capacitance | Liberty limits | over on 85 and 6 pins (ec_full), 287 and 40 (ec_cut) | `signoff` electrical group, run R8 |
| Clock-pin slew, typical | 150 ps | 443.9 ps on 11 pins (ec_full), 291.3 ps on 16 (ec_cut) | `signoff` clocks group, run R8 |
| Macro clock advance | about 0.8 ns | mean 0.972 ns (ec_full, slow), 0.974 ns (ec_cut): the twelve delay steps at the macro root end short of 0.8 with the slower leaves | clock tree stage report, run R11 |
| Static IR drop, power | 3% per rail | pass | `signoff` ir and power groups, run R8 |
| Scan | 8 chains, full scan | 8 chains of 785 to 787 flip-flops (placed, simulated) | `make checks`, commit f42f17c |
| Routing, antennas, LVS | clean | pass on both levels | `signoff` routing, antenna and lvs groups, run R8 |
| DRC | clean | pass on both levels | `signoff` drc group, run R8 |
| Power, workload activity | none set | 111.9 mW (ec_full), 115.3 mW (ec_cut) | `signoff` power group, run R8 |

## Open items

- Timing is not closed on either outline. Run R8 missed setup by about 4 ns
  on the routed layout because the placer spread units across the macro
  rows; the flow now places each band in a fence of its own (run R10).
  R10's route stage did not converge; in run R11 it does, after three
  changes: the clock tree's buffers sized by level (R10's tree was
  sg13g2_buf_16 throughout, 85,200 um2 on ec_cut), scan_en's paths bounded
  by the shift period in the flow SDC (no sign-off mode times them, and
  they were 2,816 of 3,003 setup misses after the tree), and an east
  channel beside u_state (runs/r11_tree_and_channel.rst). After the route
  stage's repair, slack on global-route parasitics is -5.701 ns on ec_full
  and -1.297 ns on ec_cut: nets of lane 1's band above u_state detour at
  global route (244 nets on ec_full). Trial E10, u_err and u_state five
  rows lower so that lane 1's band there is as tall as lane 0's under
  u_echo, gave -1.205 and -0.984 ns at the same point; the committed flow
  takes it after R11, and no layout with it is routed in detail. The
  worst functional paths left run from a lane's estimate queue to the
  engine's input and through the lanes' accumulators, whose rounding add
  is mapped as a 25-level ripple chain.
- No layout of the current floorplan is routed in detail. R11's detailed
  route converged slowly: ec_full had 109 violations (Metal2 shorts and
  spacing, mostly) after 20 iterations and about 3 hours, ec_cut 1,794
  after 10, where R9's earlier layout had none after 7. Both were stopped.
  The route stage's global route takes Metal2 and Metal3 at an adjustment
  of 0.3, lowered from 0.5 against R10's overflow. With that overflow
  gone, 0.5 on Metal2 still converges at global route with 14% more
  detoured guide length (trial E11); it is the next detailed-route trial
  (runs/r11_tree_and_channel.rst, sections 6 and 7).
- The repair stage on the routed layout (flow/tcl/extract.tcl, eco.tcl) is
  in the flow but has run only on R9's routed ec_full, where it routed with
  0 violations and 0 antenna nets and took hold to +0.050 ns on the nominal
  extraction; its setup repair can only resize, since buffering fails on
  extracted parasitics (RSZ-0075). It is meant for misses of the kind R8
  showed in hold, slew and capacitance.
- signoff/pending still holds R8's figures, the last sign-off run. R8's
  clock-pin slew miss came from a tree node in the center band driving a
  register that the placer had put in lane 1's band; the fences keep such
  registers in their band, but no routed layout has checked it.
- The committed flow does not reproduce R8's or R9's layouts any more: the
  floorplan, the outline and the route stage's layer adjustments changed.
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
  changes, in the lane's estimate path to the engine or its accumulators
  (run R11's worst paths).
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
| `make cts`, `make route`, `make eco`, `make gds` | ec_full through the clock tree, detailed route (with fill), repair on the extracted routed layout, and GDS; `route-cut`, `eco-cut` and `gds-cut` for ec_cut |
| `make final` | both outlines to GDS, routed timing one mode and corner a session, and the routed pictures |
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
