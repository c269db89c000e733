source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# ROUNDS
# The main round edits the routed database with both corners loaded. Each control round then works on the ECO
# database at one corner and in one mode, because with both corners loaded ctl_clk takes the slow latency up to its
# gate at the fast corner too, and the shift mode has port budgets of its own. A control round repairs hold on
# the paths that start or end at ctl_clk in the functional mode, and on every path in the shift mode.
if {![info exists ::env(TIMING_CORNER)]} {
  load_checkpoint 6_route
  read_spef -corner slow $build/6_route_slow.spef
  read_spef -corner fast $build/6_route_fast.spef
  set edit_scripts $::env(ECO_SCRIPTS)
} else {
  set corner $::env(TIMING_CORNER)
  set mode $::env(ECO_MODE)
  set control_round "$mode $corner"
  read_db $build/7_eco.odb
  read_spef $build/7_eco_$corner.spef
  read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  sta::set_recovery_removal_checks_enabled 1
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
  }
  set worst [sta::worst_slack -min]
  if {$worst >= $eco_hold_margin} {
    puts [format "eco: control round %s: hold WNS %.3f ns, nothing under the margin" $control_round $worst]
    exit
  }
  puts [format "eco: control round %s: hold WNS %.3f ns, %d endpoints under zero" $control_round $worst [sta::endpoint_violation_count min]]
  set edit_scripts [list $::env(FLOW_DIR)/eco_control.tcl]
}

# PORT DRIVERS
# The Liberty views drive each output from its last cell, without the wire to the pin. In run R12 hold repair put a
# delay cell between the port buffer of s_axil_rdata[21] and its pin, and the slow view's clock-to-output came out
# 28 ps early. The nets of the output ports are left untouched, so that delay cells go ahead of the port buffers.
set port_nets {}
foreach port [get_ports -filter "direction == output"] {
  lappend port_nets [get_nets [get_full_name $port]]
}
set_dont_touch $port_nets

# ROUTING SETTINGS
# The incremental router takes the layers and the derating of the routing stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# STATE BEFORE THE EDITS
# Every net whose pins change, or whose cells move or change size, loses its wires and is routed again
proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

remove_fillers
set before [net_terminals]
set existing {}
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
global_route -start_incremental

# EDITS
foreach script $edit_scripts {
  source $script
}

# The resizer's own summary undercounts the cells that hold repair inserts, so they are counted here
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "eco: cells added [expr {[dict size $added] ? $added : "none"}]"

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set touched 0
set after [net_terminals]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_report_file $build/7_eco_congestion.rpt
detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted nets can break an antenna rule again. They get diodes and another routing pass, for at most three rounds.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $build/7_eco_antenna.rpt

check_macros
check_supplies
save_checkpoint 7_eco
if {[info exists control_round]} {
  puts "eco: control round $control_round saved"
}
