source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint 6_route_global

# GLOBAL ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 100 -congestion_report_file $build/6_route_congestion_detail.rpt -verbose
stamp "global route"

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect

# FILL
# Fill goes in before detailed routing, where it routes clean, and holds no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/6_route_drc.rpt -droute_end_iter 64 -verbose 1
stamp "detailed route"

# Nets that still break an antenna rule after routing get diodes and another routing pass. The fill makes way
# for the diodes and goes back in before the router runs.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/6_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/6_route_antenna.rpt
stamp "antenna rounds"

check_macros
check_supplies

# The database is written ahead of extraction, which drops the router's patches
save_checkpoint 6_route

# REPORT
# The extracted parasitics go to one SPEF file per corner. The kit's rules are nominal, and the slow and fast
# corners take 12% more and 12% less capacitance, as sign-off does. Each adjust_rc scales the extracted values,
# not the last adjusted ones.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_route_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $build/6_route_fast.spef
stamp "extraction"

# Each corner is timed in a session of its own, so that ctl_clk takes that corner's latency as sign-off gives it
foreach corner {slow fast typ} {
  run_corner $corner 6_route_$corner [list report_corner routed 6_route $build/6_route_$corner.spef]
}
stamp "report"
