# HOLD REPAIR
# Scan enable and scan mode are released, so that the shift paths between flops are repaired in the same pass.
# Hold repair may not deepen a setup miss. With both corners loaded, ctl_clk takes the slow latency up to its gate
# at the fast corner, so paths from clk into ctl_clk get delay cells that a session of one corner would not ask for.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
