source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn
set block [ord::get_db_block]

# PIN CHANNEL MEMBERS
# The request registers and clock gate of each state macro's wrapper and its capture registers, the MER fetch
# register, and the capture registers of each bin macro belong to the region in front of that macro's pins. The bin
# wrappers register nothing, so the gates that drive a macro's data, address and enable pins join its region too.
# Their registers stay free: with the bin write registers in the region as well, the adders between the capture and
# write registers spread along the 780 um pin row, and setup at placement fell from -0.36 to -2.41 ns (run P4).
set region_members {
  u_state_eq_a {u_state/u_state_eq_a/* u_state/cap_eq_a*}
  u_state_eq_b {u_state/u_state_eq_b/* u_state/cap_eq_b*}
  u_state_carrier {u_state/u_state_carrier/* u_state/cap_carrier*}
  u_state_timing {u_state/u_state_timing/* u_state/cap_timing*}
  u_state_mer {u_state/u_state_mer/* u_state/cap_mer* u_state/fetch_word_q*}
  u_bin_hi {u_stats/bin_hi_capture_q*}
  u_bin_lo {u_stats/bin_lo_capture_q*}
}
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The macro pin nearest to a cell through signal nets of 16 pins or fewer, and the number of cells between them
proc macro_pin {inst macro} {
  set seen [dict create $inst 1]
  set cells [list $inst]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach cell $cells {
      foreach term [$cell getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set other_cell [$other getInst]
          if {$other_cell eq $macro} {
            return [list $other $depth]
          }
          if {![dict exists $seen $other_cell] && ![[$other_cell getMaster] isBlock]} {
            dict set seen $other_cell 1
            lappend next $other_cell
          }
        }
      }
    }
    set cells $next
  }
  return [list NULL 0]
}

foreach region [$block getRegions] {
  set name [$region getName]
  if {![dict exists $region_members $name]} {
    error "region $name has no members listed"
  }
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match */$name/u_sram [string map {\\ {}} [$inst getName]]]} {
      set macro $inst
    }
  }
  set region_cells($name) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern [dict get $region_members $name] {
      if {[string match $pattern $inst_name]} {
        lappend region_cells($name) $inst
        break
      }
    }
  }
  if {$macro ne ""} {
    foreach term [$macro getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
      if {[info exists claimed($inst)] || $inst in $region_cells($name)} continue
      lappend region_cells($name) $inst
    }
  }
  if {$macro eq "" || ![llength $region_cells($name)]} {
    error "region $name: no macro or no members found"
  }
  foreach inst $region_cells($name) {
    set claimed($inst) $name
  }
  set region_macro($name) $macro
}

# Each member starts in front of the macro pin that it drives or reads, a row further from the pins for each cell
# between them, and stays fixed through global placement, so that the logic around it is placed against its final
# place
foreach region [$block getRegions] {
  set name [$region getName]
  set macro $region_macro($name)
  set box [lindex [$region getBoundaries] 0]
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set far 0
  set lost 0
  foreach inst $region_cells($name) {
    lassign [macro_pin $inst $macro] pin depth
    set x $middle
    if {$pin ne "NULL"} {
      set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    } else {
      incr lost
    }
    incr far [expr {$depth > 0}]
    set row [expr {$facing_up ? [$box yMin] + $depth * $row_height : [$box yMax] - (1 + $depth) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $inst setLocation $x $row
    $inst setPlacementStatus FIRM
  }
  puts "region $name: [llength $region_cells($name)] members, $far behind other cells, $lost without a path to the pins"
}

# GLOBAL PLACEMENT
# The target density equals the 54% utilization of the floorplan, which spreads the logic over the free area.
# The placer fails on a region that has a group (GPL-0304, its free area counts the blockages of the whole core),
# so the regions are held free by placement blockages here and get their groups afterwards.
set region_blockages {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend region_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
global_placement -timing_driven -routability_driven -density 0.54
foreach blockage $region_blockages {
  odb::dbBlockage_destroy $blockage
}

foreach region [$block getRegions] {
  set name [$region getName]
  set group [odb::dbGroup_create $region $name]
  foreach inst $region_cells($name) {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
  puts "region $name: [llength $region_cells($name)] cells"
}

# SCAN CHAINS
# A flop whose output feeds only the data input of another flop stays directly ahead of it in the chain. This
# keeps every synchronizer stage but the last feeding nothing but its next stage, whatever the chain order.
# Buffers that timing-driven placement put between them are looked through.
proc data_sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[data_sinks $output]
      }
    } else {
      lappend found $term
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set next($flop) ""
  set previous($flop) ""
}
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set sinks [data_sinks $net]
  if {[llength $sinks] != 1 || $sinks eq "port"} continue
  set sink [lindex $sinks 0]
  set target [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![info exists next($target)] || $target eq $flop} continue
  set next($flop) $target
  set previous($target) $flop
}

# Groups start at flops without a predecessor, and a closed ring of flops is opened anywhere
set groups {}
foreach pass {heads rings} {
  foreach start $flops {
    if {[info exists grouped($start)]} continue
    if {$pass eq "heads" && $previous($start) ne ""} continue
    set members {}
    for {set flop $start} {$flop ne "" && ![info exists grouped($flop)]} {set flop $next($flop)} {
      set grouped($flop) 1
      lappend members $flop
    }
    lassign [[lindex $members 0] getLocation] x y
    lappend groups [list $x $y $members]
  }
}

# The die is cut into eight columns of equal flop count. Each chain climbs the west half of its column and
# comes back down the east half, so that it starts and ends near the south edge.
set chain_count 8
set flop_count [llength $flops]
set columns {}
set column {}
set filled 0
foreach group [lsort -integer -index 0 $groups] {
  lappend column $group
  incr filled [llength [lindex $group 2]]
  if {$filled >= $flop_count * ([llength $columns] + 1) / $chain_count && [llength $columns] < $chain_count - 1} {
    lappend columns $column
    set column {}
  }
}
lappend columns $column

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lindex $columns $chain]
  set middle [lindex [lindex [lsort -integer -index 0 $column] [expr {[llength $column] / 2}]] 0]
  set up {}
  set down {}
  foreach group $column {
    if {[lindex $group 0] < $middle} { lappend up $group } else { lappend down $group }
  }
  set order [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  foreach group $order {
    foreach flop [lindex $group 2] {
      [$flop findITerm SCD] connect $net
      [$flop findITerm SCE] connect $scan_enable
      set output [$flop findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_$length"]
        $output connect $net
      }
      incr length
    }
  }
  lappend chain_lengths $length

  # The scan output port leaves its tie cell for the last flop of the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach term [$tie_net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
puts "scan chains of $chain_lengths flops"

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the scan controls get theirs by hand
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# REPAIR
# Case analysis hides the scan controls from repair, so they are released while their fanout is buffered
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation 5 $tie
}

# TIE SHARING
# Synthesis and repair give every tied pin a tie cell of its own, most of them on the reset pins of flops without a
# reset: 1,937 cells and 0.014 mm2 in run R4. Ties that lie in the same 40 um square share one cell, up to the
# library's fanout limit of 8 loads.
set tie_square [expr {40 * $dbu}]
set ties_removed 0
foreach {master pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [llength [[[$inst findITerm $pin] getNet] getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend squares "[expr {$x / $tie_square}] [expr {$y / $tie_square}]" $inst
  }
  dict for {square insts} $squares {
    for {set first 0} {$first < [llength $insts]} {incr first 8} {
      set group [lrange $insts $first [expr {$first + 7}]]
      set kept [[lindex $group 0] findITerm $pin]
      set kept_net [$kept getNet]
      foreach inst [lrange $group 1 end] {
        set net [[$inst findITerm $pin] getNet]
        foreach term [$net getITerms] {
          if {[$term getInst] eq $inst} continue
          $term disconnect
          $term connect $kept_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties_removed
      }
    }
  }
}
puts "placed: $ties_removed tie cells shared"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Repair puts the tie cells of the macros' constant pins and some buffers into the regions and pin halos, and global
# placement leaves a few cells over the macros. The legalizer keeps every cell outside a group out of a region of
# any type, and a channel holds nothing but regions and halos, so such a cell joins the group of its macro.
set regions [$block getRegions]
set reach [expr {round(8.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found "NULL"
  foreach region $regions {
    set area [lindex [$region getBoundaries] 0]
    if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
      set found $region
      break
    }
    set macro [$region_macro([$region getName]) getBBox]
    if {$found eq "NULL" && $x >= min([$area xMin], [$macro xMin]) - $reach && $x <= max([$area xMax], [$macro xMax]) + $reach
        && $y >= min([$area yMin], [$macro yMin]) - $reach && $y <= max([$area yMax], [$macro yMax]) + $reach} {
      set found $region
    }
  }
  if {$found eq "NULL"} continue
  [lindex [$found getGroups] 0] addInst $inst

  # The legalizer searches only near a cell, so a cell that joins from outside is moved to the region's edge
  set area [lindex [$found getBoundaries] 0]
  $inst setLocation \
    [expr {max([$area xMin], min([$area xMax] - [$box getDX], [$box xMin]))}] \
    [expr {max([$area yMin], min([$area yMax] - [$box getDY], [$box yMin]))}]
}
foreach region $regions {
  puts "region [$region getName]: [llength [[lindex [$region getGroups] 0] getInsts]] cells after repair"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints

# Later stages put hold delay cells on the SRAM inputs into the pin channels, and the legalizer keeps every cell
# outside a group out of a region of any type, so the groups and regions end here
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# REPORT
estimate_parasitics -placement
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_side [expr {0.35 * [$die dy]}]
set keepout_width [expr {[$core xMax] - max([$core xMin], [$die xMax] - $keepout_side)}]
set keepout_height [expr {[$core yMax] - max([$core yMin], [$die yMax] - $keepout_side)}]
set free_area [expr {(double([$core dx]) * [$core dy] - double($keepout_width) * $keepout_height) / 1e6}]
foreach corner {slow fast} {
  puts [format "placed %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts [format "placed cell area %.0f um2, macro area %.0f um2, utilization %.1f%% of the core less the keep-out" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $free_area}]]
puts "placed: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [sta::max_fanout_violation_count] fanout violations"
report_checks -path_delay max -scenes slow -group_path_count 3 -format end

save_checkpoint 4_place
