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
# The incremental router routes the nets that change while it runs. A start net that the edits touched loses its
# wires and is taken off one pin and put back, which marks it. A net that eco/apply.tcl created has no wire, and
# the router leaves it out even when marked so (run R14: the 533 cone nets and the 80 nets of the design repair
# stayed unrouted), so it is made again here, with the same name and pins, where the router sees it created.
global_route -start_incremental
set count 0
set made 0
set touched {}
set file [open $build/7_eco_touched.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  lappend touched $name
  incr count
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    set term [lindex [$net getITerms] 0]
    if {$term ne ""} {
      $term disconnect
      $term connect $net
    }
    continue
  }
  if {[llength [$net getBTerms]]} {
    error "touched net $name has a port and no wire"
  }
  set type [$net getSigType]
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [list [$term getInst] [[$term getMTerm] getName]]
    $term disconnect
  }
  $net rename ${name}_old
  set new [odb::dbNet_create $block $name]
  $new setSigType $type
  foreach pin $pins {
    [[lindex $pin 0] findITerm [lindex $pin 1]] connect $new
  }
  odb::dbNet_destroy $net
  incr made
}
close $file
puts "eco: $count nets routed again, $made of them made again"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt

# DETAILED ROUTES
detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break an antenna rule again. They get diodes and another routing pass, for at most three rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Every touched net with two pins or more must have a wire
proc unrouted {block names} {
  set missing {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend missing $name
    }
  }
  return $missing
}
set missing [unrouted $block $touched]
if {[llength $missing]} {
  error "[llength $missing] of [llength $touched] touched nets have no wire after routing: [lrange $missing 0 9]"
}
puts "eco: every one of the [llength $touched] touched nets has a wire"

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
save_checkpoint 7_eco_routed
