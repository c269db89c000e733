source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint 7_eco_placed
set block [ord::get_db_block]

# START CELLS
# Start cells stay locked, so that the antenna repair legalizes its diodes around them
set start {}
set file [open $build/7_eco_start.txt]
while {[gets $file name] >= 0} {
  dict set start $name 1
}
close $file
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# ROUTING SETTINGS
# The incremental router takes the layers and the derating of the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTES
# The incremental router routes the nets that change while it runs. Each net that the edits touched is taken off
# one pin and put back, which marks it, and loses its wires.
global_route -start_incremental
set count 0
set file [open $build/7_eco_touched.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
  incr count
}
close $file
puts "eco: $count nets routed again"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

# DETAILED ROUTES
detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break an antenna rule again. They get diodes and another routing pass, for at most three rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
save_checkpoint 7_eco_routed
