==========================================================
E25, E26. A bounded repair stage on the routed layout
==========================================================

1. Change
=========

The repair on the routed layout (flow/tcl/eco.tcl, stage 11_eco) makes
small, local changes on the extraction of the detailed route and routes
only the nets that they touch. Each kind of change is bounded by a
setting of flow/config.mk (``ECO_*``), and ``ECO_REPAIR`` still switches
the stage on. The unbounded repair of run R12 changed 2,556 nets on
ec_full, and its detailed route started at 55,465 violations and did not
end (runs/r12_route_to_signoff.rst, section 4).

The stage runs in this order:

* Parasitics. The rules give one nominal model, and sign-off scales its
  capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
  stage writes the same scaling into two copies of 10_drt.spef (the
  ``*C_UNIT`` line) and reads one for each corner with ``read_spef
  -corner``.
* Slew, capacitance and fanout. ``repair_design`` without a wire-length
  limit, only where at most ``ECO_DESIGN_PINS`` pins of a corner are over
  a limit.
* Setup. ``repair_timing`` with sizing only, on the worst
  ``ECO_SETUP_ENDPOINTS`` endpoints, one change a pass, its iterations
  capped at ``ECO_SETUP_CELLS``. The cap bounds the changes only
  loosely: at 60 it resized 45 cells, at 20 it resized 16.
* Hold. Each endpoint under ``ECO_HOLD_MARGIN_NS`` at either corner gets
  a delay cell in front of it (``insert_buffer -load_pins``, placed at its
  own instance), the smallest of ``ECO_HOLD_CELLS`` that mends it. An
  endpoint with less than ``ECO_HOLD_SETUP_MARGIN_NS`` of setup slack gets
  none.
* Legalization. Every unchanged cell is locked around
  ``detailed_placement``, so that only new and resized cells move.
* Route. Every net whose pins changed or moved loses its wires
  (``odb::dbWire_destroy``), and the stage stops when there are more than
  ``ECO_MAX_NETS``. Then the incremental global route ends, the fill goes
  back in, and the detailed route and antenna rounds of the detailed route
  stage follow. Where the router stops with DRT-1231 in pin access, the
  nets of the pins it names lose their wires too and the route runs
  again, up to ``ECO_ACCESS_ROUNDS`` times.

With the parasitics scaled, the stage's own figures before the repair
equal sign-off's on R12's layout (section 4): setup -2.876 ns, hold
-0.069 ns at the fast corner on 45 endpoints and -0.027 ns at the slow
corner on 4, slew over on 66 pins.

2. Test database
================

Both trials ran on R12's routed ec_full (10_drt.odb and 10_drt.spef of
run R12, routed to 0 violations), hard-linked into the build folder. The
keys of those files were made by the flow of commit f724060, so make was
held at the repair stage with ``-o`` on the extraction; it then ran the
repair stage alone, and printed no command of an earlier stage::

    make -o build/ec_full/10_drt.spef build/ec_full/11_eco.odb \
        NUM_CORES=4 DRT_THREADS=4 ECO_REPAIR=1

Trial E25 ran with the first bounds (``ECO_HOLD_MARGIN_NS=0.03``,
``ECO_SETUP_ENDPOINTS=50``, ``ECO_SETUP_CELLS=60``). Trial E26 added
``BUILD=build/t2 ECO_HOLD_MARGIN_NS=0.01 ECO_SETUP_ENDPOINTS=20
ECO_SETUP_CELLS=20``, which are now the committed values; ``ECO_MAX_NETS``
was 800 in both. Both ran on four threads, pinned, router included,
with the stage script of commit af330c8. E26's layout then went through
``make final.gds`` with the same settings, and its final.odb and
final.gds were linked to the paths that signoff/ec_full.toml names for
the sign-off groups of section 4.

3. Changes and routing
======================

The table gives the changes of each trial and its detailed route.

===============================  =================  =================
Figure                           E25                E26
===============================  =================  =================
Electrical repair                15 buffers,        15 buffers,
                                 2 cells resized    2 cells resized
Setup repair, cells resized      45                 16
Hold delay cells                 153                77
Nets routed again                437                222
Violations, first iteration      9,628              1,733
Violations after each            4,358; 3,151;      385; 320; 20;
later iteration                  2,320; 2,034;      20; 0
                                 1,793; 1,085;
                                 532; 483; 431;
                                 291; 240; 145;
                                 77; 76; 76; 31;
                                 31; 31
Antenna rounds                   not reached        5 nets, 10 diodes;
                                                    1 net, 1 diode; 0
Stage time                       stopped after      39 min 51 s
                                 101 min
===============================  =================  =================

E25's detailed route took 1.5 to 7 minutes an iteration, and 19.5
minutes for its first stubborn-tiles iteration (the seventeenth). It was
stopped in the twentieth, with 31 violations, so it has no layout. Its
stage's own timing before the route read -2.669 ns, where E26's read
-2.674 ns with 16 cells, so the 29 further cells gained 5 ps there.

E26's first detailed route took 14 minutes 39 seconds, of which 5 minutes
9 seconds were pin access. Each antenna round repeats pin access and the
route (about 11 minutes each), so that the two rounds took 23 of the
stage's 40 minutes. DRT-1231 did not occur in either trial.

4. Before and after
===================

The table gives sign-off's figures on R12's layout (runs/r12_route_to_signoff.rst,
section 5) and on E26's, from two runs of ``signoff run
signoff/ec_full.toml`` with ``--only slack,electrical,antenna,routing,clocks``
and ``--only drc,lvs,equiv,structure,placement,grid``.

===============================  =======================  =======================
Figure                           R12                      E26
===============================  =======================  =======================
Setup, func, slow                -2.876 ns, 584 of        -2.704 ns, 568 of
                                 13,813 endpoints,        13,813 endpoints,
                                 TNS -338.8 ns            TNS -313.8 ns
Hold, worst of all corners       fast -0.069 ns on 45     +0.003 ns, none
                                 endpoints, typical       failing
                                 -0.036 ns on 6, slow
                                 -0.027 ns on 4
Slew, slow                       66 pins, worst 4.093 ns  50 pins, worst 4.173 ns
Slew, typical                    6 pins                   2 pins
Capacitance                      within the limits        within the limits
Clock-pin slew, typical          192.6 ps on 3 pins       192.1 ps on 3 pins
Antenna nets                     0                        0
Router check                     pass                     pass
DRC, LVS, equivalence            pass                     pass
Grid, structure, placement       pass                     pass
Cell area                        1,094,277 um2            1,095,829 um2
===============================  =======================  =======================

The worst setup path now runs from u_lane0.queue_read_pointer[0] to
u_fft.input_re[11], the same crossing of the upper macro row as R12's.
The slack group of this run failed only because signoff/pending still
lists the hold misses (``ec_full:slack:hold/*``), under which nothing
failed. The row stays, because the committed flow keeps ``ECO_REPAIR``
at 0.

5. Open points
==============

* Slew is not closed. ``repair_design`` reported 47 nets over the limit
  and buffered 52 nets, yet 50 pins stay over at sign-off. The worst
  drivers are single-size cells on long wires (_057368_, an a221oi_1,
  215 um to _057404_; _059435_, an o21ai_1, 121 um to _059447_), which the
  repair left as they were. The worst pin, _057404_/A, reads 4.173 ns
  against R12's 4.093 ns, although its net's cells are unchanged; the
  cause was not found.
* While it repairs, the resizer times the nets it creates without wire
  (EST-0027). A placement estimate made before ``read_spef`` stopped it
  with EST-0104 (inconsistent parasitics state).
* The DRT-1231 retry was not exercised.
* The stage was not run on the current flow's route stage (run R14), nor
  on ec_cut.

6. Default of ECO_REPAIR
========================

On R12's layout the stage with the committed bounds closed hold, cut the
setup misses from 584 to 568 endpoints and the total from -338.8 to
-313.8 ns, and the slow-corner slew misses from 66 to 50 pins. It routed
clean with no antenna nets in 40 minutes on four threads, and DRC, LVS
and equivalence pass on its layout. By these figures ``ECO_REPAIR``
should default to 1. It stays 0 in this change, because one figure got
worse, the worst slew pin (4.093 to 4.173 ns), and the stage has not run
on the current flow's route stage.
