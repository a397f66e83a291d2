# ==============================================================================
# flow.sdc : implementation constraints, functional with scan controls free
# ==============================================================================

source constraints/func.sdc

# Scan enable and scan mode stay free in the flow, so that the shift paths
# through the scan multiplexers get hold repair at the functional period.
unset_case_analysis [get_ports {scan_en scan_mode}]

# scan_mode is static in operation and in test, and sign-off holds it by
# case analysis in every mode. It keeps its paths here, with no outside
# delay, so that the reset bypass and the logic it selects are not sized
# for a port budget that never applies to them.
set_input_delay {*}$outside -max 0.0 [get_ports scan_mode]
