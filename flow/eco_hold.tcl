# HOLD REPAIR
# Scan enable and scan mode are released, so that the shift paths between flops are repaired in the same pass.
# Hold repair may not deepen a setup miss. With both corners loaded, ctl_clk takes the slow latency up to its gate
# at the fast corner, so paths from clk into ctl_clk get delay cells that a session of one corner would not ask for:
# in run R4 this step put 568 delay cells on 657 endpoints, while the routed database, timed one corner at a time,
# missed hold at 15 endpoints, none of them into ctl_clk. Those paths are left out here. The clock-tree stage
# repaired them at the fast corner alone with a margin of 0.15 ns, and the one-corner reports of this stage and of
# the final stage time them.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
repair_timing -hold -hold_margin 0.05
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
