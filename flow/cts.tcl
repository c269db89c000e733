source $::env(FLOW_DIR)/common.tcl
read_db $build/4_place.odb
source $platform/setRC.tcl

# CLOCK TREE
# The tree is built against the core clock alone. The control clock is a generated clock on a gate output, and
# the tree builder does not balance through a generated clock, so the full constraints are read once the tree
# exists.
create_clock -name clk -period 8.333 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# LOOP PLACEMENT
# The placer put the carrier loop registers and part of their logic into the pin channel between u_state_timing
# and u_state_carrier, next to the capture and write-back registers, and the rest of the loop logic south of
# u_state_timing. Each loop path then went around the end of the macro up to four times, and the carrier phase
# missed setup by 3.2 ns after routing (run R3). Before the tree, the cells of the one-cycle loop paths that lie
# over the northwest macros are mirrored below the stack (see below). Only the restore and write-back paths,
# which have a whole cycle, then cross the macro.
set loop_registers [get_cells {u_carrier/phase_q* u_carrier/freq_q* u_carrier/phase_ahead* u_carrier/phase_step*
  u_carrier/freq_step* u_carrier/gap_half* u_timing/mu_q* u_timing/integ_q* u_timing/step_q* u_timing/integ_free_q*
  u_timing/integ_step_q*}]

proc combinational {cell} {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  return [expr {![$master isBlock] && ![regexp {^sg13g2_(s?df|dl|s?lgcp|sighold)} [$master getName]]}]
}

# Cells reached from the pins through combinational cells alone, towards the outputs or towards the inputs
proc cone {pins direction} {
  set found {}
  set queue $pins
  set across [expr {$direction eq "forward" ? "input" : "output"}]
  set onward [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    foreach next [get_pins -quiet -of_objects $net -filter "direction == $across"] {
      set cell [get_cells -of_objects $next]
      set name [get_full_name $cell]
      if {[dict exists $found $name] || ![combinational $cell]} continue
      dict set found $name $cell
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == $onward"]
    }
  }
  return $found
}

set block [ord::get_db_block]
set stack ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box yMin] < [[$block getDieArea] yMax] / 2} continue
  if {$stack eq ""} {
    set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $stack left bottom right top
    set stack [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
}
lassign $stack left bottom right top

set fanout [cone [get_pins -of_objects $loop_registers -filter "direction == output"] forward]
set fanin [cone [get_pins -of_objects $loop_registers -filter "lib_pin_name == D"] backward]
set loop_cells $loop_registers
dict for {name cell} $fanout {
  if {[dict exists $fanin $name]} {
    lappend loop_cells $cell
  }
}

# Each cell is mirrored about the bottom edge of the stack, so that the cells keep their order and an adder that
# ran along the channel runs along the edge below it
set inside 0
foreach cell $loop_cells {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
    $inst setLocation $x [expr {2 * $bottom - $y}]
    incr inside
  }
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
puts "clock tree: $inside of [llength $loop_cells] loop cells mirrored below the northwest macros"
stamp "loop placement"

# The tree builder would give the macros a tree of their own, which clocked them far off their capture
# registers. Their clock pins are taken off before the tree and each is hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend macro_clocks $pin
  $pin disconnect
}

# The library allows a fanout of 8 on every net, the clock included, so leaf clusters hold at most 8 sinks
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -apply_ndr none -repair_clock_nets
stamp "tree built"

# The tree builder gives some gated roots 16 branches. Their loads are split by position into groups of at most
# 8, and each group gets a buffer of its own, so the branches keep equal delay and the fanout limit holds.
set split 0
foreach buffer [get_cells clkbuf*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $x $pin]
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [lindex $load 1]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name clkbuf_split_$split -net_name clknet_split_$split
    incr split
  }
}
puts "clock tree: $split buffers split roots above the fanout limit"

# GATE ROOTS
# The tree builder puts the root buffer of a gated net at the centre of its sinks, wherever the clock gate lies.
# In run R9 the gate of u_stats/fetch_data_clk drove 308 um of wire to its root buffer. Its delay at the fast
# corner grew from 0.15 to 0.34 ns between the placement estimate and the global routes, and that of the root
# buffer from 0.12 to 0.27 ns, so 21 scan inputs of the net missed hold by up to 0.62 ns after the tree stage had
# repaired them. A root buffer more than 50 um from its gate, which drives buffers alone, is moved beside the gate,
# and the wire is then driven by the buffer.
set gate_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set roots_moved 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  set only_buffers 1
  foreach term [[[$root findITerm X] getNet] getITerms] {
    if {[$term isInputSignal] && ![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
      set only_buffers 0
    }
  }
  set box [$net getTermBBox]
  if {!$only_buffers || [$box dx] + [$box dy] <= $gate_reach} continue
  lassign [$gate getLocation] x y
  $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $root setPlacementStatus PLACED
  puts [format "clock tree: %s moved %.0f um to its gate" [$root getName] [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]]
  incr roots_moved
}
puts "clock tree: $roots_moved gated root buffers moved to their gates"

# LEAF MERGE
# The tree builder does not cluster the sinks of a gated net. It halves the net's region until a part holds fewer
# than 8 sinks, so a leaf there drives 4 sinks or fewer: in run R9 the 88 gated nets held 3,085 sinks on 809
# buffers, where the register tree held 3,185 on 703. Two leaves on the same parent net whose flops number 8 at
# most and lie within 120 um (half perimeter) become one, which sits at the centre of its flops. Both keep the
# parent, so the path from the root to every flop keeps its number of buffers. The dummy loads of the two go,
# since they balanced loads that have changed.
set leaf_span [expr {120 * [$block getDbUnitsPerMicron]}]
proc leaf_loads {buffer} {
  set output [$buffer findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set sinks {}
  set dummies {}
  foreach term [[$output getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend sinks $term
    } else {
      return ""
    }
  }
  if {![llength $sinks]} {
    return ""
  }
  return [list $sinks $dummies]
}

proc terms_span {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set parents {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set loads [leaf_loads $inst]
  if {$loads eq ""} continue
  dict lappend parents [[$inst findITerm A] getNet] [list $inst {*}$loads]
}
set merged 0
set dummies_removed 0
dict for {parent leaves} $parents {
  while {1} {
    set best ""
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $leaves]} {incr j} {
        set sinks [concat [lindex $leaves $i 1] [lindex $leaves $j 1]]
        if {[llength $sinks] > 8} continue
        set span [terms_span $sinks]
        if {$span > $leaf_span} continue
        if {$best eq "" || $span < [lindex $best 2]} {
          set best [list $i $j $span]
        }
      }
    }
    if {$best eq ""} break
    lassign $best i j
    lassign [lindex $leaves $i] kept kept_sinks kept_dummies
    lassign [lindex $leaves $j] gone gone_sinks gone_dummies
    set kept_net [[$kept findITerm X] getNet]
    set gone_net [[$gone findITerm X] getNet]
    foreach term $gone_sinks {
      $term disconnect
      $term connect $kept_net
    }
    foreach dummy [concat $kept_dummies $gone_dummies] {
      foreach term [$dummy getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term isInputSignal]} continue
        $term disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $dummy
      incr dummies_removed
    }
    odb::dbInst_destroy $gone
    odb::dbNet_destroy $gone_net
    set sinks [concat $kept_sinks $gone_sinks]
    set sum_x 0.0
    set sum_y 0.0
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $kept setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
    $kept setPlacementStatus PLACED
    set leaves [lreplace $leaves $j $j]
    lset leaves $i [list $kept $sinks {}]
    incr merged
  }
}
puts "clock tree: $merged leaves merged into their siblings, $dummies_removed dummy loads removed"

# MACRO CLOCKS
# Only leaves that trace back through buffers to the clock port qualify, never those behind a clock gate
proc ungated {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Each macro gets a buffer beside its clock pin, fed from a net of the register tree whose clock arrives about
# 0.9 ns (slow corner, placement estimate) before the median clock arrival at the flops. Run C1 hung the macros on the
# leaves, and runs R4 to R9 hung a state macro's buffer on the parent of that leaf and a bin macro's one level
# higher. The macros then took their clock as late as the registers that write them, and their data inputs hold
# for about 1 ns at the slow corner: in run R9, 599 of the 1,263 delay cells of the tree stage stood on SRAM
# inputs, and after the global routes 213 SRAM inputs missed hold again (u_state_eq_a A_DIN[29] by 0.30 ns with
# two delay cells). The writes of run R9 had 4.5 ns (bins) and 6.3 ns (state) to spare, and the reads gain what
# the writes lose, which the 512-word reads need (specification, Timing budget). Of the nets whose arrival lies
# between 0.9 and 1.2 ns ahead, the one whose driver is nearest is taken.
set macro_early 0.9
set macro_window 0.3
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
proc ungated_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    return 0
  }
  if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
    return 0
  }
  return [ungated $inst]
}
set taps {}
foreach inst [$block getInsts] {
  if {![ungated_buffer $inst]} continue
  lappend taps [list [[$inst findITerm X] getNet] [$inst getLocation] [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
}
set flop_arrivals {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] {
  lappend flop_arrivals [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]
}
set flop_arrivals [lsort -real $flop_arrivals]
set median_arrival [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set latest [expr {$median_arrival - $macro_early}]

set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set dbu [$block getDbUnitsPerMicron]
proc nearest_feed {x y latest} {
  set best ""
  set best_distance 0
  set best_arrival 0
  foreach feed $::taps {
    lassign $feed net location arrival
    set loads [expr {[llength [$net getITerms]] + ([dict exists $::pending $net] ? [dict get $::pending $net] : 0)}]
    if {$loads > 8 || $arrival > $latest || $arrival < $latest - $::macro_window} continue
    lassign $location feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  return [list $best $best_distance $best_arrival]
}

set feeds {}
set pending {}
foreach pin $macro_clocks {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set offset [expr {[$macro getOrient] eq "MX" ? 2 * $dbu : -6 * $dbu}]
  set y [expr {int($y + $offset)}]
  set x [expr {int($x)}]
  lassign [nearest_feed $x $y $latest] net distance arrival
  if {$net eq ""} {
    error "no clock net has room for [$macro getName]"
  }
  dict lappend feeds $net [list $pin $x $y]
  dict incr pending $net
}

# STACK BRANCH
# The four northwest state macros took one feed net up to 622 um from its driver in run R11, and the slew at their
# buffer inputs was 0.41 ns at the typical corner on the routed wires. Macros that share a feed more than 200 um
# from its driver get a branch buffer of their own beside the macro buffer nearest the others. The branch is fed from
# the net nearest to it whose clock arrives one buffer delay earlier, so that the macros keep their clock arrival.
set branch_reach [expr {200 * $dbu}]
set branch_delay 0.1
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set branches {}
dict for {net members} $feeds {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set reach 0
  foreach member $members {
    lassign $member pin x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[llength $members] < 2 || $reach <= $branch_reach} {
    dict set branches $net $members
    continue
  }
  set centre ""
  foreach member $members {
    lassign $member pin x y
    set sum 0
    foreach other $members {
      set sum [expr {$sum + abs($x - [lindex $other 1]) + abs($y - [lindex $other 2])}]
    }
    if {$centre eq "" || $sum < $centre_sum} {
      set centre $member
      set centre_sum $sum
    }
  }
  lassign $centre pin x y
  set x [expr {$x + 8 * $dbu}]
  dict incr pending $net -[llength $members]
  lassign [nearest_feed $x $y [expr {$latest - $branch_delay}]] feed distance arrival
  if {$feed eq ""} {
    error "no clock net has room for the branch of [llength $members] macros"
  }
  dict incr pending $feed
  set name [string map {/ _ \\ {}} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block $branch_buffer clkbuf_branch_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block clknet_branch_$name]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $branch_net
  dict set branches $branch_net $members
  puts [format "clock tree: branch for %d macros sharing %s (%.0f um) fed from %s (clock %.3f ns), %.0f um away" \
    [llength $members] [$net getName] [expr {double($reach) / $dbu}] [$feed getName] $arrival [expr {double($distance) / $dbu}]]
}

dict for {net members} $branches {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  foreach member $members {
    lassign $member pin x y
    set macro [$pin getInst]
    set name [string map {/ _ \\ {}} [$macro getName]]
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block clknet_macro_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $clock_net
    $pin connect $clock_net
    puts [format "clock tree: %s fed from %s, %.0f um away" [$macro getName] [$net getName] \
      [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]]
  }
}

# The macro clock arrivals against the flops, with the new buffers on placement wires
estimate_parasitics -placement
foreach pin $macro_clocks {
  set name [string map {\\ {}} [[$pin getInst] getName]]
  set buffer [get_cells clkbuf_macro_[string map {/ _} $name]]
  puts [format "clock tree: %s clock %.3f ns at the slow corner (flops %.3f ns), %.3f ns slew at its buffer" $name \
    [get_property [get_pins $name/A_CLK] arrival_max_rise] $median_arrival [get_property [get_pins [get_full_name $buffer]/A] slew_max]]
}
global_connect

# CLOCK PIN SLEW
# The tree builder does not cluster the sinks of the smaller gated nets, and can leave 8 sinks spread over 500 um
# behind one buffer. On run R2 the clock-pin slew at the slow corner grew with the half perimeter of the net, to
# 0.12 ns at 450 um and 0.38 ns at 1000 um. A net over 300 um is cut in two across the longer side of its loads,
# and its driver is copied for the second half, so both halves keep their number of buffers. Behind a gate, or
# where the input net is full, each half gets a new buffer instead.
set clock_span 300
set copies 0
proc split_clock_net {net} {
  global block copies
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set term [sta::sta_to_db_pin $pin]
    lassign [$term getAvgXY] found x y
    lappend loads [list $x $y $term]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  set halves [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]

  set master [$driver getMaster]
  set input [expr {[$master getName] eq "sg13g2_slgcp_1" ? "NULL" : [[$driver findITerm A] getNet]}]
  set fanout 0
  if {$input ne "NULL"} {
    foreach term [$input getITerms] {
      incr fanout [$term isInputSignal]
    }
  }
  set copy_driver [expr {$input ne "NULL" && $fanout < 8}]
  set db_net [sta::sta_to_db_net $net]
  foreach group $halves index {0 1} {
    set center_x [expr {int(round([::tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 0}]] / [llength $group]))}]
    set center_y [expr {int(round([::tcl::mathop::+ 0.0 {*}[lmap load $group {lindex $load 1}]] / [llength $group]))}]
    if {$copy_driver && $index == 0} {
      $driver setLocation $center_x $center_y
      continue
    }
    set buffer [odb::dbInst_create $block [expr {$copy_driver ? $master : [[ord::get_db] findMaster sg13g2_buf_8]}] clkbuf_slew_$copies]
    set buffer_net [odb::dbNet_create $block clknet_slew_$copies]
    incr copies
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [expr {$copy_driver ? $input : $db_net}]
    [$buffer findITerm X] connect $buffer_net
    foreach load $group {
      set term [lindex $load 2]
      $term disconnect
      $term connect $buffer_net
    }
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
  }
}

for {set round 0} {$round < 8} {incr round} {
  set over {}
  foreach net [clock_nets] {
    if {![llength [clock_pins $net]] || [llength [get_pins -of_objects $net -filter "direction == input"]] < 2} continue
    if {[get_pins -quiet -of_objects $net -filter "direction == output"] eq ""} continue
    set box [[sta::sta_to_db_net $net] getTermBBox]
    if {[$box dx] + [$box dy] > $clock_span * $dbu} {
      lappend over $net
    }
  }
  if {![llength $over]} break
  foreach net $over {
    split_clock_net $net
  }
  puts "clock tree: [llength $over] clock nets over $clock_span um split in round $round"
}
puts "clock tree: $copies buffers added for clock-pin slew"
global_connect
detailed_placement
stamp "macro clocks and clock slew"

# SCAN REORDER
# A chain link between flops of two clock leaves carries the skew between them. In run R6 such links held 1,995
# of the 3,473 hold delay cells, and the 1,404 links inside a leaf held none. Now that the leaves exist, each
# chain is stitched again leaf by leaf. Its flops stay in the chain, the leaves follow the chain's old course, and
# the first and last flops stay at the ports. A flop whose output feeds only the data input of the next flop stays
# directly ahead of it, as at placement, so that synchronizers keep their stages together.
proc scan_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_sinks $output]
      }
    } else {
      lappend found $term
    }
  }
  return $found
}

proc input_count {net} {
  set count 0
  foreach term [$net getITerms] {
    incr count [$term isInputSignal]
  }
  return $count
}

# The net of a flop's output tree with room for one more load, the output net itself where it has room
proc scan_tap {flop x y} {
  set queue [list [[$flop findITerm Q] getNet]]
  set best ""
  set best_distance 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[input_count $net] < 8} {
      if {$net eq [[$flop findITerm Q] getNet]} {
        return $net
      }
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $best
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc link_length {flops} {
  set length 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return $length
}

set changes_before 0
set changes_after 0
set length_before 0
set length_after 0
set full_taps 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next {}
    foreach term [scan_sinks $net] {
      if {[[$term getMTerm] getName] eq "SCD" && [string match sg13g2_sdfrbp* [[[$term getInst] getMaster] getName]]} {
        lappend next [$term getInst]
      }
    }
    if {![llength $next]} break
    if {[llength $next] > 1 || [llength $flops] > 10000} {
      error "scan chain $chain does not continue to exactly one flop after [llength $flops] flops"
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }

  set units {}
  set unit {}
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      set data [lmap term [scan_sinks [[$previous findITerm Q] getNet]] {
        if {[[$term getMTerm] getName] eq "SCD"} continue
        set term
      }]
      if {[llength $data] != 1 || [[lindex $data 0] getInst] ne $flop || [[[lindex $data 0] getMTerm] getName] ne "D"} {
        lappend units $unit
        set unit {}
      }
    }
    lappend unit $flop
    set previous $flop
  }
  lappend units $unit

  # Leaves in the west half of the chain's flops climb and those in the east half come down, as the chain did
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set centers {}
  foreach flop $flops {
    dict lappend centers [[$flop findITerm CLK] getNet] [$flop getLocation]
  }
  set keys {}
  dict for {leaf locations} $centers {
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $locations])}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $locations])}]
    dict set keys $leaf [expr {$x < $middle ? $y : 1e12 - $y}]
  }
  set keyed {}
  set index 0
  foreach unit $units {
    lappend keyed [list [dict get $keys [[[lindex $unit 0] findITerm CLK] getNet]] $index $unit]
    incr index [llength $unit]
  }
  set order [concat [lrange $keyed 0 0] [lsort -real -index 0 [lrange $keyed 1 end-1]] [lrange $keyed end end]]
  if {[llength $keyed] < 2} {
    set order $keyed
  }

  set ordered {}
  foreach entry $order {
    lappend ordered {*}[lindex $entry 2]
  }
  set index 0
  foreach flop $flops {
    set old_previous($flop) [expr {$index ? [lindex $flops [expr {$index - 1}]] : ""}]
    incr index
  }
  set previous ""
  foreach flop $ordered {
    if {$previous ne "" && $old_previous($flop) ne $previous} {
      lassign [$flop getLocation] x y
      set tap [scan_tap $previous $x $y]
      if {$tap eq ""} {
        set tap [[$previous findITerm Q] getNet]
        incr full_taps
      }
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $tap
    }
    set previous $flop
  }
  incr changes_before [leaf_changes $flops]
  incr changes_after [leaf_changes $ordered]
  incr length_before [link_length $flops]
  incr length_after [link_length $ordered]
}

# Buffers that fed only scan inputs which moved away are taken out
set dangling 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || [input_count $output]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    incr dangling
  }
}
puts [format "clock tree: scan links between leaves %d before and %d after, link length %.0f um before and %.0f um after, %d buffers taken out, %d links on full nets" \
  $changes_before $changes_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $dangling $full_taps]
stamp "scan reorder"

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts [format "clock tree: mean arrival at the slow corner %.3f ns for clk and %.3f ns for ctl_clk" \
  [mean_clock_arrival clk slow] [mean_clock_arrival ctl_clk slow]]
report_clock_skew -setup

# TIMING REPAIR
# Setup is repaired with scan enable and scan mode held, as in the functional mode
repair_timing -setup -setup_margin 0.05 -repair_tns 100
stamp "setup repair"

# Setup repair can string dozens of rebuffer cells along one path and then fail on that path. Every rebuffer cell
# next to another one is taken out again, and the second pass leaves buffering alone. The list is never empty
# here, because remove_buffers without names strips every buffer, the clock tree too.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName] [[$driver getInst] getName]
  }
}
set chained [lsort -unique $chained]
puts "clock tree: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
stamp "setup repair without buffering"

# Scan enable and scan mode are released, so that the shift paths get hold repair too. Hold repair leaves paths
# that miss setup alone. On run R2 an endpoint's hold slack after extraction, timed one corner at a time, fell
# short of this stage's estimate by up to 0.18 ns (slow) and 0.07 ns (fast). A margin of 0.15 ns covered that gap
# but put 2,492 delay cells here in run R4, where the ECO stage then found only 15 endpoints under zero on the
# extracted routes. The ECO stage repairs hold on the extracted wires of each corner, so this stage takes 0.05 ns
# and leaves the rest of the gap to it: on run R4's placed database that gives 1,280 endpoints and 1,549 cells
# instead of 2,023 and 2,492.
#
# With both corners loaded, ctl_clk takes the slow latency up to its gate at the fast corner too. Hold repair
# then put up to 1.7 ns of delay cells on paths from clk into u_regs for misses that do not exist, and broke
# their setup. On the paths out of u_regs it put delay cells that timing one corner at a time does not need: on
# run R7's final database 811 of the 845 delay cells behind u_regs flops kept their own delay and 0.05 ns more
# of hold slack at both corners. Every path that starts or ends at ctl_clk is left out here and repaired below,
# one corner at a time.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk]
repair_timing -hold -hold_margin 0.05
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
unset_path_exceptions -hold -from [get_clocks ctl_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
stamp "hold repair"
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints

# REPORT
estimate_parasitics -placement
puts "clock tree: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"

# Macro clocks against the registers that capture their reads. A path end lasts only until the next search.
foreach macro [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  set read [lindex [find_timing_paths -from [get_pins $name/A_DOUT*] -path_delay max -scenes slow -group_path_count 1] 0]
  set capture [sta::time_sta_ui [$read target_clk_delay]]
  set read_slack [sta::time_sta_ui [$read slack]]
  set write [lindex [find_timing_paths -to [get_pins $name/A_* -filter "direction == input"] -path_delay max -scenes slow -group_path_count 1] 0]
  puts [format "clock tree: %s clocked at %.3f ns, its reads captured at %.3f ns, read slack %.3f ns, write slack %.3f ns" $name \
    [sta::time_sta_ui [$write target_clk_delay]] $capture $read_slack [sta::time_sta_ui [$write slack]]]
}

lassign [worst_clock_slew] worst where
puts [format "clock tree: worst clock-pin slew %.3f ns at %s" $worst $where]
check_clock_slew 0.15
save_checkpoint 5_cts

# HOLD AT CTL_CLK
# Paths that start or end at ctl_clk are repaired at the slow corner alone and then at the fast corner alone.
# The fast session cannot see setup at the slow corner. These paths keep the full margin of 0.15 ns here, and the
# routing and ECO stages repair them again in sessions of one corner, with the margin of the clk paths.
foreach corner {slow fast} {
  run_corner $corner 5_cts_control_$corner {
    set ::clock_tree_built 1
    load_checkpoint 5_cts
    estimate_parasitics -placement
    set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    repair_timing -hold -hold_margin 0.15
    detailed_placement
    check_placement -verbose
    save_checkpoint 5_cts
  }
}
stamp "hold at ctl_clk"

# Each corner is timed in a session of its own, as sign-off times it
foreach corner {slow fast} {
  run_corner $corner 5_cts_$corner {report_corner "clock tree" 5_cts}
}
stamp "report"
