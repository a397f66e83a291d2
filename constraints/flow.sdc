# ==============================================================================
# flow.sdc : implementation constraints, functional with scan controls free
# ==============================================================================

source constraints/func.sdc

# Scan enable and scan mode stay free in the flow, so that the shift paths
# through the scan multiplexers get hold repair at the functional period.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_mode is static in operation and in test, and sign-off holds it by
# case analysis in every mode. Its paths (to the clock gates' test enables,
# and through the reset bypass to every register's reset and the gates'
# enables) are bounded here by the 20 ns shift period less its 5.0 ns budget,
# not by the functional period.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports scan_mode]

# scan_en is held at 0 in func mode, and sign-off times it in shift mode
# against the 20 ns period with its 5.0 ns budget. It changes only between
# shift and capture at the tester's 20 ns period, so its paths to the scan
# multiplexers are bounded here by that period less its budget, as
# scan_mode's are.
# Timed at the functional period, they were 2,816 of the 3,003 setup misses
# after the clock tree of run E9 (worst -0.671 ns, -801 ns of TNS), and
# repair spent buffers and sizing on a tree that no mode times. Hold on
# these paths stays as it was.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports scan_en]

# rst_n reaches the data pin of the synchronizer's first stage. With
# scan_mode free here it also reaches, through the bypass, the registers'
# resets and the enables that hold the reset term, which sign-off times in
# shift mode alone against the 20 ns period less the 5.0 ns budget. That tree
# gets the same bound here, since the 5.0 ns of func mode would load the
# whole reset tree with repair, and the first stage keeps the 5.0 ns of func
# mode. A false path here would leave the first stage's data pin
# unconstrained, since the stage has no asynchronous clear.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n] -to [get_pins {u_reset_sync.rst_n_meta*/D}]

# Through the bypass, scan_mode and rst_n reach the gates of ref_ready,
# out_valid and mon_valid, paths from port to port that exist in shift mode
# alone. Sign-off times them there with 10 ns between the two 5.0 ns
# budgets, while here both ports' budgets and the tree's mean arrival leave
# them 1.5 ns. They are left to sign-off.
set_false_path -from [get_ports {scan_mode rst_n}] -to [all_outputs]
