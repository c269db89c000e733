source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_checkpoint 7_eco_resized
set block [ord::get_db_block]

# FILL
# filler_placement does not see fill that is already placed, so the gaps are filled here. The release's fill goes
# back where it was, under its own name, wherever it overlaps no new cell, and every gap that is left gets new
# fill, widest cells first. Row cells are one row high, so a row is handled alone.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

proc row_spans {inst} {
  box_spans [$inst getBBox]
}

proc box_spans {box} {
  set spans {}
  set first [expr {$::row_base + (([$box yMin] - $::row_base) / $::row_height) * $::row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $::row_height} {
    if {[dict exists $::rows $y]} {
      lappend spans $y [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

set start {}
set file [open $build/7_eco_start.txt]
while {[gets $file name] >= 0} {
  dict set start $name 1
}
close $file

set new_spans {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach {y span} [row_spans $inst] {
    dict lappend new_spans $y $span
  }
}

set restored 0
set displaced {}
set file [open $build/7_eco_fill.txt]
while {[gets $file entry] >= 0} {
  lassign $entry name master location orient
  set cell [[ord::get_db] findMaster $master]
  lassign $location x y
  set x_max [expr {$x + [$cell getWidth]}]
  set overlap 0
  if {[dict exists $new_spans $y]} {
    foreach span [dict get $new_spans $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x_max} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $file
puts "eco: $restored fill cells put back, [llength $displaced] displaced by new cells"
set file [open $build/7_eco_displaced.txt w]
puts $file [join $displaced \n]
close $file

# The gaps that are left, from swept cells and around new ones. Placement blockages, the macros' halos among
# them, stay empty.
set spans {}
foreach inst [$block getInsts] {
  foreach {y span} [row_spans $inst] {
    dict lappend spans $y $span
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  foreach {y span} [box_spans [$blockage getBBox]] {
    dict lappend spans $y $span
  }
}
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [[ord::get_db] findMaster $name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}
set added 0
dict for {y segments} $rows {
  set taken [expr {[dict exists $spans $y] ? [lsort -integer -index 0 [dict get $spans $y]] : {}}]
  foreach segment $segments {
    lassign $segment row_start row_end orient
    set x $row_start
    foreach span [concat $taken [list [list $row_end $row_end]]] {
      lassign $span span_start span_end
      if {$span_end <= $row_start || $span_start >= $row_end} continue
      set gap_end [expr {min($span_start, $row_end)}]
      while {$x < $gap_end} {
        set sites [expr {($gap_end - $x) / $site_width}]
        if {$sites < 1} break
        foreach choice $fill_masters {
          lassign $choice width master
          if {$width <= $sites} break
        }
        set inst [odb::dbInst_create $block $master rev02_fill_$added]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
        incr x [expr {$width * $site_width}]
      }
      set x [expr {max($x, $span_end)}]
    }
  }
}
puts "eco: $added fill cells placed in the gaps"

global_connect
check_placement -verbose
check_antennas -report_file $build/7_eco_antenna.rpt
check_macros
check_supplies
save_checkpoint 7_eco
