source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# SETUP ON THE ROUTED WIRES
# The placement estimates read the new cones about 0.37 ns better than their routed wires do (run R14's database
# with every net routed: -0.128 ns on u_regs/rdata_q[1], whose cone gathers leaves from across the die, and
# -0.042 ns on u_input/block_count[9]). The new cells are resized here on the extracted wires of the slow corner,
# in a session of that corner alone, as the release's setup repair does. Start cells are held, so only new cells
# change, and cells are only resized: a new net would lose its extracted parasitics.
read_db $build/7_eco_routed.odb
read_spef $build/7_eco_routed_slow.spef
read_constraints
sta::set_recovery_removal_checks_enabled 1
set block [ord::get_db_block]

set start {}
set file [open $build/7_eco_start.txt]
while {[gets $file name] >= 0} {
  dict set start $name 1
}
close $file

# The incremental router must be running, because a cell swap without it crashes in its callback
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

set state {}
set held {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts [format "eco: slow setup on the routed wires before resizing WNS %.3f ns, TNS %.3f ns, %d endpoints" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
puts [format "eco: slow setup on the routed wires after resizing WNS %.3f ns, TNS %.3f ns, %d endpoints" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
foreach inst $held {
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne [lindex [dict get $state [$inst getName]] 0]} {
    error "start cell [$inst getName] was resized"
  }
}

# LEGALIZATION
# Start cells are locked, so that only the resized new cells and their new neighbours move
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose

# ROUTING
# Every net on a cell that changed master or place loses its wires and is taken off one pin and put back, which
# marks it for the incremental router
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state $name]} {
    error "cell $name appeared during the resizing"
  }
  lassign [dict get $state $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set term [lindex [$net getITerms] 0]
  $term disconnect
  $term connect $net
}
puts "eco: [llength $changed] cells resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/7_eco_resize_congestion.rpt
detailed_route -output_drc $build/7_eco_resize_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build/7_eco_resize_drc.rpt -droute_end_iter 64 -verbose 1
}

set missing {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] rerouted nets have no wire: [lrange $missing 0 9]"
}

foreach inst $held {
  $inst setPlacementStatus [lindex [dict get $state [$inst getName]] 2]
}
save_checkpoint 7_eco_resized
