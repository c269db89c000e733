source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_db $::env(RELEASE_DB)
read_constraints
source $build/cones.tcl
set block [ord::get_db_block]
set prefix rev02_

# Names in the database escape the hierarchy separator and the bit brackets of the flat netlist
proc db_name {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc db_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

proc input_loads {net} {
  lmap term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set term
  }
}

# An input port reaches the logic through its port buffer and any hold delay cells. A new load joins the first net
# behind that chain, so that the port keeps one buffer and the chain keeps its delay.
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is not in the database"
  }
  set net [$port getNet]
  while {1} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc source_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new { return [new_net $name] }
    port { return [port_net $name] }
    reuse {
      # A net of equal value in the release: the first of its cells that the database still holds. The new loads
      # hang on a buffer of their own, so that the release's net takes one small input: without it, the added
      # loads slowed release paths through these nets by up to 0.4 ns after routing (run E18).
      foreach {cell cell_pin} $name {
        set inst [$::block findInst [db_name $cell]]
        if {$inst ne "NULL" && [[$inst findITerm $cell_pin] getNet] ne "NULL"} {
          set net [[$inst findITerm $cell_pin] getNet]
          set key [$net getName]
          if {![dict exists $::reuse_buffers $key]} {
            set index [dict size $::reuse_buffers]
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] ${::prefix}reuse_buf_$index]
            [$buffer findITerm A] connect $net
            set out [odb::dbNet_create $::block ${::prefix}reuse_net_$index]
            [$buffer findITerm X] connect $out
            lappend ::new_cells $buffer
            dict set ::reuse_buffers $key $out
          }
          return [dict get $::reuse_buffers $key]
        }
      }
      error "no cell of $name is in the database"
    }
    inst {
      set net [[[db_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "pin $name/$pin has no net"
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

# STATE BEFORE THE EDITS
# The fill is taken out, as in the release's ECO stage. Every net whose pins change, or whose cells move, is listed
# for eco/route.tcl, which routes it again.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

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

set before [net_terminals]
set start_cells {}
set file [open $build/7_eco_start.txt w]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  puts $file [$inst getName]
}
close $file


# NEW CONES
set new_cells {}
set reuse_buffers {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [source_net [lrange $pin 1 end]]
  }
  lappend new_cells $inst
}

set old_nets {}
foreach entry $eco_roots {
  lassign $entry register reference
  set term [[db_inst $register] findITerm D]
  lappend old_nets [[$term getNet] getName]
  $term disconnect
  $term connect [source_net $reference]
}
puts "eco: [llength $new_cells] cells of the new cones, [dict size $reuse_buffers] of them buffers on reused nets, [llength $eco_roots] registers reconnected"

# SWEEP
# Gates whose outputs no longer reach a load are removed, with the antenna diodes on their nets, until none is left.
# Registers, clock gates and macros stay. Nets are queued by name, since one can be queued twice and be gone by then.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [llength [input_loads $net]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(dfr|sdf|dll|slgcp|lgcp)} [[$inst getMaster] getName]]} continue
    set outputs [lmap term [$inst getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
    if {[llength $outputs] != 1} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [[$term getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set removed [lsort -unique $removed]
puts "eco: [llength $removed] cells swept"
set file [open $build/7_eco_removed.txt w]
puts $file [join $removed \n]
close $file

# PLACEMENT
# A new cell starts at the mean place of the cells it connects, found by relaxation from the fixed start cells.
# Every start cell is locked, so that legalization moves only the new cells.
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] [list 0 0 0]
}
proc term_center {term} {
  set box [[$term getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set name [$other_inst getName]
        if {[dict exists $position $name]} {
          lassign [dict get $position $name] other_x other_y known
          if {!$known} continue
        } else {
          lassign [term_center $other] other_x other_y
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}] 1]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y known
  if {!$known} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}

# The placer then spreads the new cells by wire length among the locked start cells, and the legalizer puts them
# on free sites
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density 0.54
# A buffer on a reused net starts on its driver, so that the legalizer puts it on the nearest free site and the
# release's net gains a short stub: placed by wire length, the buffers drew the reused nets across to the new cones,
# and release paths through them missed setup by 0.043 ns on the routed wires (run E19)
foreach inst $new_cells {
  if {![string match ${prefix}reuse_buf_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "reused net of [$inst getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
}
detailed_placement
check_placement -verbose

# REPAIR
# Only what the edits touched is repaired: the new cells and nets, and the start nets that gained or lost a pin.
# Every other start net is left untouched. The session holds the slow corner alone, as the release's setup repair
# does, because with both corners loaded paths into ctl_clk read 0.7 ns worse than sign-off sees them.
set masters {}
foreach inst $locked {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fixed_nets {}
dict for {name pins} [net_terminals] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    lappend fixed_nets [$block findNet $name]
  }
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
puts [format "eco: slow setup before repair WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# The cones come without synthesis's buffers, as the release's netlist did before placement, so their fanout and
# slew are repaired first. Start cells stay open to it, because it cannot buffer a net whose driver is held
# (RSZ-3006), but a start cell that it resizes gets its own size back: it is locked in place, and a larger cell
# would overlap its neighbours. Timing repair then resizes new cells alone.
repair_design
set restored {}
foreach inst $locked {
  set master [dict get $masters [$inst getName]]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend restored [$inst getName]
  }
}
puts "eco: [llength $restored] start cells resized by the design repair and restored[expr {[llength $restored] ? ": $restored" : ""}]"
puts [format "eco: slow setup after design repair WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach inst $locked {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.2 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
puts [format "eco: slow setup after repair WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 6 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
foreach object [concat $fixed_nets $locked] {
  $object setDoNotTouch 0
}
set resized {}
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    lappend resized [$inst getName]
  }
}
if {[llength $resized]} {
  error "start cells resized: $resized"
}
detailed_placement
check_placement -verbose

# NETS TO ROUTE
set touched {}
dict for {name pins} [net_terminals] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  lappend touched $name
}
puts "eco: [llength $touched] nets to route again"
set file [open $build/7_eco_touched.txt w]
puts $file [join $touched \n]
close $file

foreach inst $locked {
  $inst setPlacementStatus [dict get $start_cells [$inst getName]]
}

# The fill that the release placed is listed for eco/fill.tcl
set file [open $build/7_eco_fill.txt w]
foreach entry $fill {
  puts $file $entry
}
close $file
save_checkpoint 7_eco_placed
