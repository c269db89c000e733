source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint 5_cts

# GLOBAL ROUTE
# Metal2 is derated most because the cell pins crowd it. The horizontal layers keep more of their tracks for the
# nets that leave the SRAM pin channels at their ends.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 100 -congestion_report_file $build/6_route_congestion.rpt -verbose
stamp "global route"

# REPAIR ON GLOBAL ROUTES
# The placement estimate missed long wires into the SRAM pins by up to 2 ns, so design and timing are repaired
# again on the global routes, each time followed by legalization and an incremental route
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# Hold on paths that start or end at ctl_clk is left out, as in the clock tree stage, because with both corners
# loaded it is wrong. Those paths are repaired below, one corner at a time.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk]
repair_timing -hold -hold_margin $eco_hold_margin
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
unset_path_exceptions -hold -from [get_clocks ctl_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_route_congestion_timing.rpt
stamp "repair on global routes"

save_checkpoint 6_route_global

# HOLD AT CTL_CLK
# Paths that start or end at ctl_clk are repaired on the global routes at the slow corner alone and then at the
# fast corner alone. In run R9 scan links from ctl_clk flops missed hold by 0.48 ns after routing, where the tree
# stage had repaired them on placement wires.
foreach corner {slow fast} {
  run_corner $corner 6_route_control_$corner {
    set ::clock_tree_built 1
    load_checkpoint 6_route_global
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
    puts [format "routed %s: control hold WNS %.3f ns on the global routes" $::corners [sta::worst_slack -min]]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.1
    detailed_placement
    check_placement -verbose
    save_checkpoint 6_route_global
  }
}
stamp "hold at ctl_clk"
