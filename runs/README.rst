===============
estuary-ec runs
===============

1. Run table
============

Each row is one run of the flow on the full outline (ec_full) at the slow
corner, with ideal clocks before the clock tree. Slack is from the flow's own
SDC (constraints/flow.sdc) after placement or global route, not from sign-off.
Run R6 gives functional-mode slack (constraints/func.sdc) instead.
From run R14 on, route-stage rows give slack after the repair on the final
global routes, on capacitances calibrated to the extraction, and the
sign-off cut row is ec_cut's. From R15 on, placement and clock tree rows
are on calibrated wires too. The rows of trials E17, E19, E20, E29,
E30, E36, E58 to E67, E71, R24, R27, R29, R31 and R31e are ec_cut's, E18's are ec_full's (its ec_cut is in the record), and
E17 to E19 are on R10's netlist. Overflow is the global router's total. Area is the standard-cell area that the
placement check reports, macros aside. Each run that decided something has a
record below the table.

===== ==============  ============  ========  =========  =======  ========  ======  ==========
Run   Commit          Stage         WNS (ns)  TNS (ns)   Hold     Overflow  DRC     Area (um2)
===== ==============  ============  ========  =========  =======  ========  ======  ==========
R1    before 407d3a6  synthesis     n/a       n/a        n/a      n/a       n/a     n/a
R2    before 407d3a6  placement     failed    failed     n/a      n/a       n/a     n/a
R3    407d3a6         placement     -8.158    -14,894.6  not run  n/a       n/a     966,377
R3    407d3a6         global route  -11.306   -20,221.7  not run  2,349     n/a     966,377
R4    65aa56f         placement     -6.049    -13,222.6  not run  n/a       n/a     957,595
R4    65aa56f         global route  -16.656   -19,194.0  not run  3,019     n/a     957,595
R5    31d474b         placement     -1.895    -5,841.9   not run  n/a       n/a     964,087
R5    31d474b         global route  -13.585   -9,459.5   not run  3,005     n/a     964,087
R6    4821106         placement     -1.681    -422.1     not run  n/a       n/a     n/a
R7a   trial           placement     -1.402    -3,611.7   not run  n/a       n/a     n/a
R7b   trial           placement     -0.898    -216.6     not run  n/a       n/a     n/a
R7c   trial           placement     -0.212    -65.4      not run  n/a       n/a     n/a
R7c   trial           clock tree    -1.652    -1,987.2   not run  n/a       n/a     n/a
R7d   trial           placement     -0.183    -53.4      not run  n/a       n/a     n/a
R8    e1b4512         placement     -0.183    -53.4      not run  n/a       n/a     n/a
R8    e1b4512         global route  -1.803    -1,080.6   +0.020   0         n/a     n/a
R8    e1b4512         sign-off      -3.994    -457.4     -0.173   0         0       1,150,676
R9    674f619         global route  -1.803    -1,080.6   +0.020   0         n/a     n/a
E1    trial           placement     -1.291    -272.0     not run  n/a       n/a     n/a
E1    trial           global route  -10.350   -1,167.0   not run  6,427     n/a     n/a
E2    trial           placement     -0.571    -496.6     not run  n/a       n/a     n/a
E2    trial           global route  -6.272    -1,153.0   not run  2,150     n/a     n/a
E4    trial           global route  -8.673    -2,165.4   not run  12,234    n/a     n/a
E6    trial           placement     -1.426    -64.2      not run  n/a       n/a     n/a
E7    trial           placement     -1.251    -166.7     not run  n/a       n/a     n/a
E7    trial           global route  -3.862    -337.8     not run  0         n/a     n/a
R10   bf7f2e9         placement     -1.251    -166.7     not run  n/a       n/a     n/a
R10   bf7f2e9         clock tree    -1.379    -1,011.3   +0.004   n/a       n/a     1,146,900
R10   bf7f2e9         route stage   stopped   stopped    n/a      not done  n/a     n/a
E9    trial           clock tree    -1.882    -1,285.8   -0.044   n/a       n/a     n/a
E9    trial           route stage   n/a       n/a        n/a      1,890     n/a     n/a
R11   3e8675c         placement     -0.788    -7.9       not run  n/a       n/a     n/a
R11   3e8675c         clock tree    -0.852    -14.0      +0.030   n/a       n/a     n/a
R11   3e8675c         route stage   -5.701    -172.8     +0.030   0         n/a     n/a
R11   3e8675c         detail route  stopped   stopped    n/a      0         109     n/a
E10   trial           placement     -0.776    -6.1       not run  n/a       n/a     n/a
E10   trial           clock tree    -0.823    -8.9       +0.028   n/a       n/a     n/a
E10   trial           route stage   -1.205    -31.0      +0.022   0         n/a     n/a
R12   f724060         route stage   -1.351    -31.5      -0.003   0         n/a     n/a
R12   f724060         detail route  n/a       n/a        n/a      0         0       n/a
R12   f724060         sign-off      -2.876    -338.8     -0.069   0         0       1,094,277
E13   trial           route stage   -0.566    -23.4      +0.030   0         n/a     n/a
E14   trial           clock tree    -1.915    -46.3      +0.028   n/a       n/a     n/a
E14   trial           route stage   failed    failed     n/a      0         n/a     n/a
E15   trial           route stage   failed    failed     n/a      0         n/a     n/a
R14   01eab1f         route stage   -2.001    -287.8     +0.041   0         n/a     n/a
R14   01eab1f         detail route  running   running    n/a      0         725     n/a
R14   39097a4         sign-off cut  -2.223    -174.5     -0.039   0         2,276   1,127,360
E16   trial           placement     -0.855    -7.4       not run  n/a       n/a     n/a
E16   trial           clock tree    -0.832    -12.7      +0.030   n/a       n/a     n/a
E16   trial           route stage   -2.106    -239.8     +0.037   0         n/a     n/a
E17   trial           placement     -4.061    -708.7     not run  n/a       n/a     n/a
E17   trial           global route  -22.086   -1,683.6   not run  7,581     n/a     n/a
E18   trial           placement     -2.951    -611.4     not run  n/a       n/a     n/a
E18   trial           global route  -13.281   -572.4     not run  3         n/a     n/a
E19   trial           placement     -1.302    -51.5      not run  n/a       n/a     n/a
E19   trial           global route  -1.430    -21.2      not run  0         n/a     n/a
E20   trial           placement     -1.435    -81.8      not run  n/a       n/a     n/a
E20   trial           global route  -2.432    -37.9      not run  0         n/a     n/a
E20   trial           clock tree    -2.033    -225.3     +0.020   n/a       n/a     n/a
E20   trial           route stage   failed    failed     n/a      1,050     n/a     n/a
R15   eecff3b         placement     -1.210    -12.6      not run  n/a       n/a     1,135,502
R15   eecff3b         clock tree    -1.466    -17.6      +0.020   n/a       n/a     n/a
R15   eecff3b         route stage   -1.170    -73.7      +0.024   0         n/a     n/a
E23   trial           placement     -0.691    -6.0       not run  n/a       n/a     n/a
E23   trial           clock tree    -1.121    -11.9      +0.020   n/a       n/a     n/a
E23   trial           route stage   -2.613    -172.0     +0.009   0         n/a     n/a
E24   trial           placement     -0.314    -1.8       not run  n/a       n/a     n/a
E24   trial           clock tree    -0.782    -18.1      +0.023   n/a       n/a     n/a
E25   trial           repair stage  stopped   stopped    n/a      n/a       31      n/a
E26   trial           repair stage  -2.704    -313.8     +0.003   n/a       0       1,095,829
R16   b587d47         placement     -0.526    -13.1      not run  n/a       n/a     1,091,158
R16   b587d47         clock tree    -0.842    -25.3      +0.030   n/a       n/a     n/a
R16   b587d47         route stage   -1.147    -66.1      -0.027   0         n/a     n/a
R16   b587d47         detail route  n/a       n/a        n/a      0         24,654  n/a
R16   b587d47         sign-off      -2.050    -52.8      -0.033   0         n/a     n/a
E28   trial           placement     -1.523    -64.4      not run  n/a       n/a     n/a
E29   trial           placement     -0.949    -26.9      not run  n/a       n/a     n/a
E29   trial           clock tree    -1.578    -101.4     +0.005   n/a       n/a     n/a
E29   trial           route stage   stopped   stopped    n/a      0         n/a     n/a
E30   trial           placement     -1.890    -58.7      not run  n/a       n/a     n/a
E30   trial           clock tree    -1.871    -137.9     +0.006   n/a       n/a     n/a
E30   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E31   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E32   trial           placement     -1.082    -21.7      not run  n/a       n/a     n/a
E32   trial           clock tree    -1.204    -46.7      -0.003   n/a       n/a     n/a
E32   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E33   trial           placement     stopped   stopped    not run  n/a       n/a     n/a
E34   trial           placement     -0.943    -20.8      not run  n/a       n/a     n/a
E34   trial           clock tree    -1.347    -76.4      +0.021   n/a       n/a     n/a
E34   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E35   trial           placement     -0.888    -10.2      not run  n/a       n/a     n/a
E35   trial           clock tree    -1.043    -15.5      +0.025   n/a       n/a     n/a
E35   trial           route stage   -1.674    -88.1      -0.092   0         n/a     n/a
E35   trial           detail route  n/a       n/a        n/a      0         51,005  n/a
E36   trial           placement     -1.407    -55.9      not run  n/a       n/a     n/a
E36   trial           clock tree    -1.522    -107.5     +0.011   n/a       n/a     n/a
E36   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E37   trial           placement     -0.984    -14.0      not run  n/a       n/a     n/a
E37   trial           clock tree    -1.687    -28.9      +0.025   n/a       n/a     n/a
E37   trial           route stage   -6.029    -80.5      -0.022   0         n/a     n/a
E37   trial           detail route  n/a       n/a        n/a      0         42,938  n/a
E38   trial           placement     -3.093    -219.4     not run  n/a       n/a     n/a
R17   4a45a44         placement     -0.701    -6.8       not run  n/a       n/a     1,147,159
R17   4a45a44         clock tree    -0.746    -24.3      +0.021   n/a       n/a     n/a
R17   4a45a44         route stage   -1.230    -51.1      -0.061   0         n/a     n/a
R17   4a45a44         detail route  n/a       n/a        n/a      0         0       n/a
R17   4a45a44         sign-off      -0.661    -6.3       -0.022   0         0       n/a
R18   3faf3b9         placement     -1.292    -11.8      not run  n/a       n/a     n/a
R18   3faf3b9         clock tree    -1.124    -22.1      +0.017   n/a       n/a     n/a
R18   3faf3b9         route stage   -5.653    -223.7     -0.236   0         n/a     n/a
R17e  4a45a44         sign-off      -0.783    -6.6       pass     0         0       n/a
R19   ae88d47         clock tree    -1.124    -25.7      +0.017   n/a       n/a     n/a
R19   ae88d47         route stage   -2.459    -105.5     -0.005   0         n/a     n/a
R20   5b7ad27         placement     -0.213    -2.0       not run  n/a       n/a     n/a
R20   5b7ad27         clock tree    -0.412    -5.0       +0.021   n/a       n/a     n/a
R20   5b7ad27         route stage   -0.649    -11.5      0.000    0         n/a     n/a
R20   5b7ad27         detail route  n/a       n/a        n/a      0         11,651  n/a
E40   trial           placement     -1.286    -52.9      not run  n/a       n/a     n/a
E42   trial           placement     -0.169    -1.5       not run  n/a       n/a     n/a
E42   trial           clock tree    -0.619    -15.2      +0.008   n/a       n/a     n/a
E44   trial           placement     -0.168    -1.4       not run  n/a       n/a     n/a
E44   trial           clock tree    -0.200    -1.1       +0.029   n/a       n/a     n/a
E44   trial           route stage   -4.000    -369.4     -0.126   0         n/a     n/a
E45   trial           route stage   stopped   stopped    n/a      2,407     n/a     n/a
E46   trial           placement     -1.011    -2.5       not run  n/a       n/a     n/a
E46   trial           clock tree    -1.157    -2.4       +0.026   n/a       n/a     n/a
E48   trial           route stage   -10.288   -264.4     -0.028   n/a       n/a     n/a
E49   trial           placement     -0.317    -1.9       not run  n/a       n/a     n/a
E49   trial           clock tree    -0.613    -5.7       +0.013   n/a       n/a     n/a
E49   trial           route stage   -0.643    -20.6      +0.055   0         n/a     n/a
E50   trial           placement     -0.267    -1.5       not run  n/a       n/a     n/a
E50   trial           clock tree    -0.596    -6.4       +0.022   n/a       n/a     n/a
E50   trial           route stage   -0.677    -18.1      +0.025   0         n/a     n/a
E52   trial           placement     -0.069    -0.6       not run  n/a       n/a     n/a
E52   trial           clock tree    -0.163    -0.8       +0.027   n/a       n/a     n/a
E52   trial           global route  -19.366   -1,595.0   n/a      5         n/a     n/a
E53   trial           placement     -0.252    -1.5       not run  n/a       n/a     n/a
E53   trial           clock tree    -0.444    -3.8       +0.026   n/a       n/a     n/a
E53   trial           global route  -18.055   -643.5     n/a      0         n/a     n/a
E54   trial           placement     -0.346    -1.4       not run  n/a       n/a     n/a
E54   trial           clock tree    -0.563    -3.1       +0.028   n/a       n/a     n/a
E54   trial           route stage   -1.395    -11.9      -0.107   0         n/a     n/a
E54   trial           detail route  n/a       n/a        n/a      0         10,913  n/a
E55   trial           placement     -0.072    -0.4       not run  n/a       n/a     n/a
E56   trial           placement     -0.894    -3.9       not run  n/a       n/a     n/a
R22   e3b1e9c         placement     -0.072    -0.4       not run  n/a       n/a     n/a
R22   e3b1e9c         clock tree    -0.097    -0.4       +0.025   n/a       n/a     n/a
R22   e3b1e9c         route stage   -0.323    -5.3       -0.036   0         n/a     n/a
R22   e3b1e9c         detail route  n/a       n/a        n/a      0         0       n/a
R22   e3b1e9c         sign-off      -0.502    -0.9       -0.036   0         0       1,272,200
R22e1 e3b1e9c         sign-off      +0.032    0.0        -0.008   0         0       1,272,400
R22e2 991d1be         sign-off      +0.069    0.0        +0.011   0         0       1,272,491
R23   991d1be         sign-off      +0.069    0.0        +0.011   0         0       1,272,491
E58   trial           placement     -0.571    -22.4      not run  n/a       n/a     n/a
E58   trial           clock tree    -3.943    -467.1     +0.001   n/a       n/a     n/a
E59   trial           placement     -0.482    -4.0       not run  n/a       n/a     n/a
E59   trial           clock tree    -1.850    -200.9     -0.006   n/a       n/a     n/a
E59   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E60   trial           placement     -1.826    -73.6      not run  n/a       n/a     n/a
E61   trial           placement     -1.175    -13.8      not run  n/a       n/a     n/a
E61   trial           global route  -0.019    -0.0       not run  0         n/a     n/a
E61   trial           clock tree    -2.296    -208.3     +0.016   n/a       n/a     n/a
E61   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E62   trial           clock tree    -1.835    -165.1     +0.019   n/a       n/a     n/a
E63   trial           placement     -1.199    -21.1      not run  n/a       n/a     n/a
E63   trial           clock tree    -2.276    -206.8     +0.021   n/a       n/a     n/a
E63   trial           route stage   stopped   stopped    n/a      not done  n/a     n/a
E64   trial           placement     -12.521   n/a        not run  n/a       n/a     n/a
E65   trial           placement     -0.132    -1.9       not run  n/a       n/a     n/a
E65   trial           global route  -0.156    -0.2       not run  0         n/a     n/a
E65   trial           clock tree    -2.510    -104.3     +0.010   n/a       n/a     n/a
E65   trial           route stage   failed    failed     n/a      964       n/a     n/a
E66   trial           clock tree    -1.154    -21.1      -0.146   n/a       n/a     n/a
R24   8392794         placement     -0.132    -1.9       not run  n/a       n/a     n/a
R24   8392794         clock tree    -1.187    -21.9      +0.019   n/a       n/a     n/a
R24   8392794         route stage   -1.476    -26.4      -0.013   0         n/a     n/a
R24   8392794         detail route  -1.011    -31.0      -0.022   0         0       n/a
R24   8392794         repair stage  -0.990    -24.4      0.000    0         n/a     n/a
R24   8392794         final         -3.838    -10.1      -0.024   0         0       n/a
R24   8392794         sign-off cut  -4.463    -14.1      -0.033   0         0       1,263,800
E67   trial           placement     -0.286    -2.2       not run  n/a       n/a     n/a
E67   trial           clock tree    -1.661    -93.2      +0.016   n/a       n/a     n/a
E67   trial           route stage   stopped   stopped    n/a      0         n/a     n/a
R25   8392794         placement     -0.072    -0.4       not run  n/a       n/a     n/a
R25   8392794         clock tree    -0.097    -0.4       +0.025   n/a       n/a     n/a
R25   8392794         route stage   -0.323    -5.3       -0.036   0         n/a     n/a
R25   8392794         detail route  n/a       n/a        n/a      0         0       n/a
E68   trial           clock tree    -1.316    n/a        n/a      n/a       n/a     n/a
E69   trial           clock tree    -0.061    -0.5       n/a      n/a       n/a     n/a
E71   trial           placement     -0.482    -7.1       not run  n/a       n/a     n/a
R26   0d196ce         placement     -0.092    -0.6       not run  n/a       n/a     n/a
R26   0d196ce         clock tree    -0.184    -1.2       +0.031   n/a       n/a     n/a
R26   0d196ce         route stage   -0.404    -4.0       +0.008   0         n/a     n/a
R26   0d196ce         detail route  -0.505    -2.0       -0.037   0         0       n/a
R26   0d196ce         repair stage  0.000     0.0        0.000    0         0       n/a
R27   0d196ce         placement     -0.149    -1.1       not run  n/a       n/a     n/a
R27   0d196ce         clock tree    -1.357    -62.2      +0.022   n/a       n/a     n/a
R26   0d196ce         sign-off      -0.090    -0.1       +0.013   0         0       1,301,880
R27   0d196ce         route stage   stopped   stopped    n/a      0         n/a     n/a
R28   c0c6026         repair stage  -0.505    -2.0       -0.037   0         0       n/a
R28   c0c6026         repair 2      -0.112    -0.1       0.000    0         0       n/a
R28   c0c6026         sign-off      +0.060    0.0        +0.013   0         0       1,302,095
R29   2ad6de2         route stage   failed    failed     n/a      576       n/a     n/a
R31   8d5e41b         clock tree    -0.592    -16.4      +0.026   n/a       n/a     n/a
R31   8d5e41b         route stage   -1.502    -90.0      -0.052   0         n/a     n/a
R31   8d5e41b         repair stage  -1.471    -79.2      -0.578   0         0       n/a
R31   8d5e41b         repair 2      -0.839    -21.0      -0.745   0         0       n/a
R31   8d5e41b         final         -0.228    -1.0       +0.010   0         0       n/a
R31   8d5e41b         sign-off cut  -0.693    -3.4       +0.010   0         0       1,296,743
R31e  trial           repair 3      -0.693    -3.4       0.000    0         0       n/a
R31e  trial           final         -0.753    -2.1       +0.010   0         0       n/a
===== ==============  ============  ========  =========  =======  ========  ======  ==========

2. Records
==========

The records are in the files beside this one:

* r1_first_synthesis.rst, the cell count against the plan (review finding DR-6)
* r2_outline_from_estimate.rst, detailed placement failing in an outline sized
  from the pre-synthesis estimate
* r3_step_unit_path.rst, the step unit's input path at placement
* r4_fanout_chains.rst, functional-mode timing after the step fix, and the
  buffer chains that dominate it
* r5_setup_repair.rst, setup repair after legalization
* r6_step_and_queue.rst, the step unit and lane queue changes, and the
  synthesis delay target that limits the rest (func-mode slack)
* r7_mapping_and_repair.rst, mapping without the wire-load model, setup
  repair in two rounds, the flow SDC's reset and scan_mode paths, and the
  smallest buffer left out of repair (trial trees, flow SDC)
* r8_first_full_pass.rst, both outlines to GDS and the first full sign-off
  run of each level (the sign-off row gives func-mode slack, all corners)
* r10_band_fences.rst, placement fences for the bands, u_ring level with
  u_echo, the resized outline, the repair stage on the routed layout, and the
  route stage of R10 that did not converge. The E rows are its trials, whose
  global-route slack is taken before the clock tree and any repair; E7's
  placement is R10's.
* r11_tree_and_channel.rst, clock buffers chosen by tree level, the flow
  SDC's bound on scan_en, the east channel beside u_state, and trials E9
  (the tree change on R10's placement; its route-stage row is the first
  global route with three extra iterations) and E10 (u_err and u_state
  lowered), and E11 (the route stage's first global route at three sets
  of layer adjustments, in the record only). Route-stage rows give slack after that stage's repair, on
  global-route parasitics. R11's detailed route was stopped after 20
  iterations with 109 violations left; it has no sign-off row.
* r12_route_to_signoff.rst, Metal2 at 0.5 at the route stage, ec_full
  routed to 0 violations and signed off as routed (the sign-off row gives
  func-mode slack and the worst hold of all corners; no repair after
  routing), the repair stage on the routed layout and why it was left out,
  and trials E13 (timing repair on the final global routes, a stage of its
  own; its route-stage row is that stage's result on R12's database) and
  E14 (the lane queue's head register; its route stage stopped with
  GRT-0232 after a first global route with 0 overflow) and E15 (the same
  at 0.4 on Metal2, which stopped there too).
* r14_calibrated_route.rst, the global-route estimates calibrated to the
  extraction (tools/spef_compare.py), the detailed route capped, the hold
  margin of the repair on the final global routes, both outlines through
  the calibrated route stage, ec_cut routed in four iterations and signed
  off, and trial E16 (timing-driven placement). Run R13 (the flow before
  the calibration, on ec_cut) is in the record only.
* e25_eco_stage.rst, the repair on the routed layout bounded by kind
  (flow/tcl/eco.tcl), on R12's routed ec_full: trial E25 with the first
  bounds (437 nets routed again, stopped in its twentieth router iteration
  with 31 violations; its DRC column is the router's count) and trial E26
  with the committed bounds (222 nets, routed clean). E26's row gives
  sign-off's func-mode slack and the worst hold of all corners.
* r15_density_budget.rst, the changed RTL with registered band crossings,
  placement on calibrated wires, the floorplan's density budget, the
  macro clock advance set per macro, trials E17 (each lane's memories in
  its edge row), E18 and E19 (the rows of R14 at the budget's density and
  at 0.70), E20 (the changed RTL before its last change, on ec_cut) and
  the ec_cut trials of R15 at a narrower lane band and a lower density
  (E21, E22, in the record only), and trials E23 and E24 (a 1.0 ns slew
  limit in the flow's SDC, at 0.930 and at 0.750).
* r16_shared_ties.rst, tie cells shared by the bits of a register, run
  R16 (its ec_full is trial E27) with its detailed route capped and its
  sign-off run, and trials E28 (the placer's congestion from the global
  router), E29 and E30 (ec_cut with shared ties, with lane bands of 90 and
  75 um), E31 (heavier layer adjustments on R16's clock tree) and E32 (two
  sites of padding). E29 to E32 were stopped in the route stage's global
  route or its repair.
* r17_pipeline_and_density.rst, the register stages of plan section 11.1
  and run R17 (flow of commit 4a45a44, netlist of commit 1d11926), with
  trials E33 to E38 on R16's netlist: the weight memories side by side
  (E33, E38), the placer's target density (E34, E35), ec_cut's lane bands
  at 72 um (E36) and ec_full's at 120 um (E37). Detail route rows of E35
  and E37 give the violations after the first iteration only. R17's
  sign-off row is ec_full as routed, without repair on the routed layout.
  R18 is the same flow on the netlist of commit d30dc68 (a2cae19 with the
  LOOP_CYCLES fix); its detailed route was not run.
* r19_clock_split_and_routed_repair.rst, the constraint and flow changes
  of commits c13e021, ae88d47 and 5b7ad27 (rst_n's input delay, clock nets
  split by fanout and span, electrical repair after the route stage's
  timing repair), the routed repair on a copy of R17 (R17e, with its
  sign-off run before and after), and run R19, the committed RTL of
  commit d30dc68 with those changes, stopped in its detailed route, and
  run R20, the same flow on the RTL of commit e15edd4 (section 11.5 of the
  plan), whose detailed route stalled at 11,651 violations after six
  iterations and was stopped (its detail route row gives that count), and trial E40 (padding at
  legalization, R20's flow and netlist). R17e's sign-off row keeps R17's constraints; the route stage
  rows of R19 and R20 are after 9_repair.
* r21_cells_over_macros.rst, where R20's detailed route stalled (three
  100 um bins in front of the weight memories hold a third of the
  violations), why (the placer takes each band's region as its bounding
  box, macros included, and leaves cells over the macros, which
  legalization packs in front of their pins), and trials E41 to E54 on
  R20's netlist and flow, none taken into the flow. E44's route stage row
  is after the route stage's own repair (9_grt), E48's after 9_repair, and
  the route stage rows of E49 and E50 after 9_repair; E52's
  and E53's global route rows are before the route stage's repair, and
  E54's route stage row after the route stage's own repair (9_grt), and
  its detail route row after three iterations, stopped as a test.
* r22_macros_in_band_groups.rst, the macros counted in the band regions at
  global placement (macros_join_fences), trials E55 and E56, and run R22,
  the first detailed route of the committed RTL (0 violations after eight
  iterations in 28 minutes), with the routed repair of commits e3b1e9c
  (R22e1) and 991d1be (R22e2) and the sign-off runs of R22 as routed, R22e1
  and R22e2 (r22_signoff_ec_full.txt, r22e1_signoff_ec_full.txt,
  r22e2_signoff_ec_full.txt); R22e2 is the first SIGNOFF PASS of ec_full.
* r24_cut_band_budget.rst, ec_cut's lane bands from its density budget,
  the blockages out of the placer's count and the keep-outs left out
  after global placement, the pin span frozen, detailed improvement after
  the repairs' legalization, trials E60 to E67, run R24 (ec_cut to
  9_repair, the first route stage of ec_cut without overflow on the
  committed RTL) and run R25 (ec_full built again with the same flow).
  R24's route stage row is after 9_repair, its detail route row is as
  routed on the extraction scaled for the slow corner, and its repair
  stage row is the routed repair's own reading before its route, and
  its final row is the flow's own timing on the final extraction
  (timing_func_slow.rpt), with the router's DRC count. Its sign-off
  cut row is the sign-off command's run (r24_signoff_ec_cut.txt), DRC
  from its drc group.
  Run R23 is the same flow from an empty build folder, with the same
  figures at every stage (r23_signoff_ec_full.txt).
  R22's route stage row is after 9_repair.
* r26_owed_starts_reset.rst, both outlines laid out again on the RTL of
  commit e51013d (owed period starts, loop time by block, reset at a
  clock edge) with the flow of commit 0d196ce (45 rows cut, the reset
  bypass's port-to-port paths left to sign-off): run R26 (ec_full) through
  the routed repair and sign-off, run R27 (ec_cut) stopped in its route
  stage, and trials E68 to E71. R26's route stage row is after 9_repair,
  its detail route row is as routed on the extraction scaled for the
  slow corner, and its repair stage row is the routed repair's own
  reading before its route. E70 placed as E71 did and has no row.
* r28_clock_balance.rst, the routed repair in two rounds with a clock
  balance (flow of commit c0c6026): run R28, R26's ec_full from its
  detailed route to SIGNOFF PASS (r28_signoff_ec_full.txt), and run R29,
  R27's ec_cut through the route stage of commit 5e06d00, which routes
  ec_cut afresh after each repair. R28's repair stage rows are each
  round's own reading before it, on the extraction of the stage before.
* r31_cut_routed.rst, ec_cut laid out on the RTL of commit e51013d with
  the flow of commit 8d5e41b (clock balance after the tree, detailed
  improvement before each whole new route), run R31 through two rounds of
  routed repair and sign-off (r31_signoff_ec_cut.txt), and trial R31e, a
  third round that made the layout worse. R31's route stage row is after
  9_repair, its repair stage rows are each round's own reading before
  it, its final row is the flow's own timing on the nominal final
  extraction, and its sign-off cut row is the sign-off command's run,
  DRC from its drc group.
