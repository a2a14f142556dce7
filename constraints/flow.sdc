source [file join [file dirname [info script]] func.sdc]

# SCAN PATHS
# The layout frees scan_en, so that the shift paths into the scan flops get hold repair on the tree that scan_clk
# shares in shift mode. Their setup at core_clk is far tighter than at scan_clk.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$core_edge 0 [get_ports {scan_en scan_in*}]
