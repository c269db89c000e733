# HOLD RECOVERY
# Hold repair before routing works on estimated wires, and on run R4's final database 1,990 of its 3,420 delay cells
# each had more hold slack at both corners, timed one corner at a time, than their own delay plus 0.1 ns. Such a
# cell is taken out, most slack first, when the paths through it keep 0.1 ns at each corner after losing its delay.
# A merged net is timed as an ideal wire until extraction, which reads hold early, so the check errs safe. Cells that
# feed a macro or a port, or whose merged net would pass the fanout limit of 8, are kept.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set block [ord::get_db_block]

proc cell_delay {cell scene} {
  set name [get_full_name $cell]
  tee -variable text -quiet [list report_dcalc -from [get_pins $name/A] -to [get_pins $name/X] -scene $scene -digits 4]
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $text]
  if {![llength $delays]} {
    error "no delay calculation for $name at $scene"
  }
  return [tcl::mathfunc::max {*}[lmap {match value} $delays {set value}]]
}

proc input_terms {net} {
  lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}
}

proc scene_hold_slack {pin scene} {
  set ends [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set candidates {}
foreach cell [get_cells -quiet hold*] {
  if {[get_property $cell ref_name] ne "sg13g2_dlygate4sd3_1"} continue
  set slack [get_property [get_pins [get_full_name $cell]/X] slack_min]
  if {$slack > 0.35} {
    lappend candidates [list $slack [get_full_name $cell]]
  }
}

set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] || [llength [$input_net getBTerms]]} continue
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set loads [input_terms $output_net]
  if {[llength [lsearch -all -inline [lmap term $loads {[[$term getInst] getMaster] isBlock}] 1]]} continue
  if {[llength [input_terms $input_net]] - 1 + [llength $loads] > 8} continue

  # A merged net is an ideal wire until the next extraction. In run R7 one capture register took over the loads of
  # several removed cells and drove 395 fF after routing, so a merge may span at most 100 um.
  set span [$input_net getTermBBox]
  set box [$output_net getTermBBox]
  set span_x [expr {max([$span xMax], [$box xMax]) - min([$span xMin], [$box xMin])}]
  set span_y [expr {max([$span yMax], [$box yMax]) - min([$span yMin], [$box yMin])}]
  if {$span_x + $span_y > 100 * [$block getDbUnitsPerMicron]} continue

  set cell [get_cells $name]
  set pin [get_pins $name/X]
  set keep 0
  foreach scene {slow fast} {
    if {[scene_hold_slack $pin $scene] - [cell_delay $cell $scene] < 0.1} {
      set keep 1
      break
    }
  }
  if {$keep} continue

  foreach term $loads {
    $term disconnect
    $term connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr recovered
}
puts "eco: $recovered of [llength $candidates] delay cells with hold slack over 0.35 ns recovered"

# DELAY CELL SIZING
# Hold repair puts the same delay cell on every miss, however small. A remaining delay cell becomes a plain buffer
# (7.3 um2 instead of 16.3 um2) where its paths keep 0.1 ns of hold at each corner with the buffer.
set resized 0
set sized_candidates 0
foreach cell [get_cells -quiet hold*] {
  if {[get_property $cell ref_name] ne "sg13g2_dlygate4sd3_1"} continue
  set pin [get_pins [get_full_name $cell]/X]
  if {[get_property $pin slack_min] < 0.2} continue
  incr sized_candidates
  replace_cell $cell sg13g2_buf_1
  foreach scene {slow fast} {
    if {[scene_hold_slack $pin $scene] < 0.1} {
      replace_cell $cell sg13g2_dlygate4sd3_1
      break
    }
  }
  incr resized [expr {[get_property $cell ref_name] eq "sg13g2_buf_1"}]
}
puts "eco: $resized of $sized_candidates delay cells with hold slack over 0.2 ns made buffers"

# HOLD REPAIR
# Scan enable and scan mode are released, so that the shift paths between flops are repaired in the same pass.
# Hold repair keeps 0.1 ns of setup slack. It judges setup with the new cell's output as an ideal wire, and in run
# R7 a 0.665 ns delay cell on a path with 0.630 ns of slack left it 0.009 ns short after extraction.
#
# With both corners loaded, ctl_clk takes the slow latency up to its gate at the fast corner, so paths that start
# or end at ctl_clk get delay cells that a session of one corner would not ask for. In run R4 this step put 568
# delay cells on paths into ctl_clk, and in run R7 811 of the 845 delay cells behind u_regs flops were not needed
# when timed one corner at a time. Those paths are left out here and repaired by the control rounds, one corner at
# a time on the extracted wires of the ECO database.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.1
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
unset_path_exceptions -hold -from [get_clocks ctl_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
