====================================================================
R21. Where R20's detailed route stalled: cells over the macros
====================================================================

All runs here are ec_full on R20's netlist (the RTL of commit e15edd4)
and R20's flow (commit 5b7ad27), at 4 threads to the route stage's
repair, with one setting or script changed in each. None of them went
to detailed route, so none has a routed layout or a sign-off run; the
committed flow is unchanged by them. The figures come from the flow's own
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
pass without the regions, however it starts, lets cells cross the macro
rows (E44, E46, E52). E52 shows what the block gains where the packing
goes: placement and clock-tree slack better than any run so far. Two
ways remain untried: bands whose regions are single boxes (so that no
region's box holds a macro), with each cell given to the box nearest to
where the fenced pass left it, and a pass without the regions in which
partial blockages over the lane bands hold the centre band's cells back.

4. Tools
========

- tools/marker_bins.py: markers of a router's violation report by layer,
  type and bin; fails on a report with no marker or a line it cannot read.
- tools/cell_density.tcl and tools/density_bins.py: cell boxes of a stage
  and the count of bins that they fill to 0.95, 0.85 and 0.75; the script
  fails without its stage and file, and the counter on an empty file or a
  line it cannot read.
