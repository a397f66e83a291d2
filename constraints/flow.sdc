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

# scan_en is held by case analysis in both sign-off modes (0 in func, 1 in
# shift), so no sign-off check times it. It changes only between shift and
# capture at the tester's 20 ns period, so its paths to the scan multiplexers
# are bounded here by that period less its 5.0 ns budget, as scan_mode's are.
# Timed at the functional period, they were 2,816 of the 3,003 setup misses
# after the clock tree of run E9 (worst -0.671 ns, -801 ns of TNS), and
# repair spent buffers and sizing on a tree that no mode times. Hold on
# these paths stays as it was.
set_max_delay -ignore_clock_latency 15.0 -from [get_ports scan_en]

# rst_n reaches the registers beyond the synchronizer only through its bypass,
# with scan_mode at 1, where sign-off times it in shift mode against the 20 ns
# period. With scan_mode free here, the 5.0 ns bound of func mode would apply
# to the whole reset tree, so setup and recovery from rst_n are left to
# sign-off; the synchronizer's own two registers sit beside the rst_n pin.
set_false_path -setup -from [get_ports rst_n]
