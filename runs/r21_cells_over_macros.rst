====================================================================
R21. Where R20's detailed route stalled: cells over the macros
====================================================================

All runs here are ec_full on R20's netlist (the RTL of commit e15edd4)
and R20's flow (commit 5b7ad27), at 4 threads to the route stage's
repair, with one setting or script changed in each. Only E54 went on to
detailed route, stopped after three iterations as a test; none has a
routed layout or a sign-off run. E54's code is in the flow behind
``PLACE_CELLS_OFF_MACROS = 1``, off by default, so the committed flow
still places as R20; it was put behind the switch after the trial and
has not been run again from the commit. The figures come from the flow's own
reports (place_timing.rpt, cts_timing.rpt, route_before_repair.rpt,
route_timing.rpt, repair_timing.rpt), its logs, and the project's tools
named with each.

1. Where the violations lay
===========================

R20's detailed route stopped at 11,651 violations after six iterations,
and its layout was not kept. The router was run again on R20's 9_repair
database for two iterations at 8 threads, with its report of violations
written (``detailed_route -output_drc``): 44,945 violations after the
first iteration and 27,055 after the second, as in R20. The report of
the second holds 17,789 markers (tools/marker_bins.py), 13,432 of them on
Metal2 (10,000 shorts, 7,778 spacing). A third of them lie in three
100 um bins:

============Each trial changes one thing against R20 (placed -0.213 ns, TNS -2.0;
clock tree -0.412 ns, TNS -5.0; global route 11 extra iterations and
6.85 m; route stage -1.264 ns before its repair and -1.432 ns after).

- E41, partial blockages over the lane bands at 70% and 85% density during
  global placement: stopped in global placement. The placer counts the
  blockages against every region and raised band_centre's target density
  to 0.94 (70%) and 0.80 (85%).
- E42, target density 0.62 for the lane bands (the placer raises
  band_centre's to 0.70) with the margin rule off: placed -0.169 ns (TNS
  -1.5), clock tree -0.619 ns (TNS -15.2); bins of 0.85 or more 705
  against 692, and the bins of section 1 at 0.88 and 0.88. At 0.68:
  placed -0.241 ns. Stopped.
- E43, global placement to an overflow of 0.05 (0.1): legalization moved
  cells 920,431 um against 920,237, no change. Stopped at placement.
- E44, the cells over the macros unplaced after global placement and
  placed again by an incremental pass without the regions: cells over the
  macros 4,735 -> 23, legalization 354,314 um (up to 221 um), 20 um bins
  of 0.95 or more 150 -> 31 and of 0.85 or more 692 -> 155; placed
  -0.168 ns (TNS -1.4), clock tree -0.200 ns (hold +0.029). But the global
  route took 46 extra iterations and 7.29 m, and the route stage read
  -19.536 ns before its repair and -4.000 ns (TNS -369.4) after it.
  Rejected.
- E45, E44 with global-route adjustments of 0.65, 0.5 and 0.15 (0.5, 0.3,
  0.05): the global route left 2,407 overflows and the flow stopped.
- E46, E44 with blockages, during the incremental pass, over what no band
  covers: legalization 204,343 um; placed -1.011 ns (TNS -2.5), clock
  tree -1.157 ns (TNS -2.4); global route 23 extra iterations; -10.278 ns
  before the route stage's repair. Rejected.
- E47, the macros as hard blockages during the fenced global placement:
  stopped with GPL-0301, band_centre's utilization read 191.8% (the
  placer subtracts the blockages of all regions from each).
- E48, at 9_repair, one site of padding on the cells of 20 um bins at 0.85
  or more, then legalization, inside the incremental route: 19,023 cells
  padded, 340,939 um moved (mean 4.4 um); after 9_repair -10.288 ns (TNS
  -264.4), since the incremental route detoured the moved nets (0.46 pF at
  a nand2_1 of u_frame). Rejected.
- E49 and E50, the same padding at the placement stage, after its first
  legalization, on the cells of bins at 0.85 or more (10,780 cells) and
  at 0.75 or more (16,661): placed -0.317 ns (TNS -1.9) and -0.267 ns
  (TNS -1.5), bins of 0.85 or more after placement 524 for E50 against
  692; clock tree -0.613 and -0.596 ns; global route 12 and 10 extra
  iterations; after 9_repair -0.643 ns (TNS -20.6, hold +0.055) and
  -0.677 ns (TNS -18.1, hold +0.025). The clock tree and the repairs
  filled the bins again: after 9_repair 1,121 and 1,089 bins of 0.85 or
  more against R20's 1,137, and the bins of section 1 at 0.84 to 0.90 as
  in R20. Not taken into the flow.
- E51, E46 with each cell over a macro first moved to the nearest point
  of its own band before it is unplaced: legalization moved cells
  204,343.3 um as in E46, so the incremental pass does not start
  unplaced cells where they stand. Stopped at placement.
- E52, each cell over a macro moved to the nearest point of its own band
  and left placed, blockages over what no band covers, and an incremental
  pass that one unplaced fill cell starts (removed after it): cells over
  the macros 4,735 -> 17, legalization 199,953 um (up to 166 um); placed
  -0.069 ns (TNS -0.6), the best placement of the block so far; 20 um bins
  of 0.95 or more 150 -> 30 and of 0.85 or more 692 -> 154; the bins of
  section 1 at 0.65, 0.62 and 0.57; the inner rows' channels at 0.015 to
  0.10 (R20: 0.21 to 0.35); clock tree -0.163 ns (TNS -0.8, hold +0.027).
  But the global route ran its 50 extra iterations and left 5 overflows
  on Metal5 (7.17 m), and the route stage read -19.366 ns (TNS -1,595)
  before its repair, again on u_step.partial_e_0 to u_step.total_e_1:
  cells that the band assignment puts in the centre band stood at y 1,047
  to 1,051 um, above u_err in lane 1's band (R20: 896 to 922 um). Without
  the regions the placer's density force moves cells across a macro from
  the dense centre band into the emptier lane band. Stopped after the
  route stage's global route.
- E53, E52 with every cell that the pass left outside its band moved back
  to the nearest point of it (2,028 cells): legalization 369,848 um (up
  to 128 um); placed -0.252 ns (TNS -1.5); 20 um bins of 0.85 or more 409;
  the bins of section 1 at 0.48, 0.59 and 0.41; clock tree -0.444 ns (TNS
  -3.8, hold +0.026). The global route took 25 extra iterations (6.91 m)
  and read -18.055 ns before the route stage's repair, on u_err's read
  data into u_step.partial_e_0. After the placement stage 367 cells of
  the centre band stood outside it (tools/band_check.tcl; R20's placement
  has 1,275 outside their bands, south 219, centre 814 and north 242, in
  the channels and the strips beside the macro rows' ends), such as
  _100852_ at y 1,051 um above u_err: legalization took the free rows
  beyond the macro for the cells moved back against the band's edge.
  Stopped after the route stage's global route.
- E54, E53 with that first legalization run inside the fences (created
  again for it and removed after): legalization 246,042 um (up to 257
  um); 95 cells outside their band after the placement stage (94 of the
  centre band); placed -0.346 ns (TNS -1.4); 20 um bins of 0.85 or more
  457; the bins of section 1 at 0.48, 0.56 and 0.40; clock tree -0.563 ns
  (TNS -3.1, hold +0.028). The route stage's global route took 6 extra
  iterations (R20: 11) for 6.54 m (R20: 6.85 m) and read -1.362 ns (TNS
  -160.2) before its repair (R20: -1.264 ns, TNS -123.6).
  After its repair the route stage read -1.395 ns (TNS -11.9, hold
  -0.107; R20: -1.432 ns, TNS -57.6), and after 9_repair -1.067 ns (TNS
  -10.0, hold -0.030; R20: -0.649 ns, TNS -11.5, hold 0.000), worst at
  u_fft.bf2i1_out_im[14] in the centre band. After 9_repair 888 bins of
  20 um held 0.85 or more (R20: 1,137), and the bins of section 1 0.55,
  0.65 and 0.42 (R20: 0.90, 0.90 and 0.83).
  The router, at 14 threads on the 9_repair database with fill (the
  flow's detail_route.tcl with ``DRT_END_ITER = 2``, no reroute or
  antenna round), left 31,668 violations after its first iteration (6 min
  11 s), 12,231 after its second (5 min 45 s) and 10,913 after its third
  (6 min 16 s), against R20's 44,945, 27,055 and 27,035 (16 min 38 s,
  16 min 19 s and 13 min 59 s at 14 threads) and R17's 33,372, 13,129 and
  13,065. Metal4 shorts
  fell from R20's 1,741 to 317 and Metal5 shorts from 1,756 to 703 after
  the first iteration. The route was stopped there, so E54 has no routed
  layout.

E44 removed most of the packing, but the cells it took off the macros
went where no band reaches, into the inner rows' channels (density at the
clock tree 0.25 to 0.45 in R20, 0.41 to 0.51 in E44), and the global route
detoured round them: the worst path before the route stage's repair runs
from u_step.partial_e_0 to u_step.total_e_1 through nets of 0.26 to
0.61 pF. E46 held the cells out of the channels, but the incremental pass
knows no band, so cells of u_step that stood over u_err went up into lane
1's band above it (y 1,047 to 1,070 um against R20's 922 to 930) and their
routes went round the macro. A placement that keeps each band's cells in
the band and off its macros needs regions that the placer sizes without
the macros; this placer offers none that runs here (E41, E47), and a
pass without the regions lets cells cross the macro rows (E44, E46,
E52). E52 shows what the block gains where the packing goes: placement
and clock-tree slack better than any run so far. E54 keeps the pass
without the regions, puts back into its band every cell that left it,
and legalizes inside the fences: the packing stays lower than R20's and
the route stage's global route converges sooner on less wire.It is
the candidate for the next detailed route; its worst path moved to the
engine (-1.067 ns after 9_repair against R20's -0.649 ns).

4. Tools
========

- tools/marker_bins.py: markers of a router's violation report by layer,
  type and bin; fails on a report with no marker or a line it cannot read.
- tools/band_check.tcl: the cells of a stage that stand outside their
  band's fence boxes, by band (a report).
- tools/cell_density.tcl and tools/density_bins.py: cell boxes of a stage
  and the count of bins that they fill to 0.95, 0.85 and 0.75; the script
  fails without its stage and file, and the counter on an empty file or a
  line it cannot read.
