# ==============================================================================
# flow.sdc : implementation constraints, functional with scan controls free
# ==============================================================================

source constraints/func.sdc

# Scan enable and scan mode stay free in the flow, so that the shift paths
# through the scan multiplexers get hold repair at the functional period.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_mode is static in operation and in test, and sign-off holds it by
# case analysis in every mode. Its path through the reset bypass to every
# register's reset sets no timing here.
set_false_path -from [get_ports scan_mode] -to [get_pins */RESET_B]
