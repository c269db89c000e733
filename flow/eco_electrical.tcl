# SRAM PIN SLEW AND LOAD
# Input pins above 90% of their slew limit get a stronger driver, or a buffer beside the pin where the driver is
# already the strongest of its kind. Output pins above 90% of their load limit keep only their nearest load and
# hand the others to a buffer beside the pin. Figures after a buffer are those of unextracted wires, because a new
# or split net loses its parasitics from the SPEF file. Sign-off on the extracted result is the real check.
#
# The stage sources this file at top level, so its own names (before, after, placed, existing) must not be reused
# here. Overwriting them marks every net as changed and reroutes the whole block.
set slow [sta::find_scene slow]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_margin 0.9
set load_limit 0.064e-12
set output_buffer sg13g2_buf_2
set input_buffer sg13g2_buf_4
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Slew and limit of a pin at the slow corner. They are read from the check report, because the Tcl interface
# gives no limit for a single pin.
proc slew_check {pin} {
  set net [get_nets -of_objects $pin]
  tee -variable text -quiet [list report_check_types -max_slew -net $net -verbose -max_count 1000 -scenes slow \
    -digits 4]
  regsub -all {[]\[*+?^$(){}|.\\]} [get_full_name $pin] {\\&} name
  set number {([0-9.e+-]+)}
  if {![regexp "Pin $name \[^\n\]*\nmax slew +$number\nslew +$number" $text -> limit slew]} {
    error "no slew check reported for [get_full_name $pin]"
  }
  return [list $slew $limit]
}

proc pin_slew {pin} {
  return [lindex [slew_check $pin] 0]
}

proc net_load {net} {
  return [$net capacitance $::slow max]
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# A point just outside the macro edge that holds the pin, in microns
proc beside {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[$iterm getInst] getBBox]
  lassign [pin_point $pin] x y
  set gap [expr {3 * $::dbu}]
  set distances [list \
    [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap}]] \
    [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]] \
    [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap}] $y] \
    [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y]]
  set best ""
  foreach {distance point} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location $point
    }
  }
  lassign $location x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Next stronger master of the same function, or nothing
proc stronger {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set choice ""
  set choice_drive 0
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \.} $base]_(\[0-9\]+)\$" $name -> size]} continue
    if {$size <= $drive || $name in $::dont_use} continue
    if {$choice eq "" || $size < $choice_drive} {
      set choice $name
      set choice_drive $size
    }
  }
  return $choice
}

proc net_driver {net} {
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "net [get_full_name $net] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  error "no SRAM macros found"
}
puts "eco: [llength $macros] SRAM macros checked for pin slew and load"

# INPUT SLEW
set slew_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_nets -quiet -of_objects $pin] eq ""} continue
    lassign [slew_check $pin] slew limit
    if {$slew > $pin_margin * $limit} {
      lappend slew_pins [list $pin $slew $limit]
    }
  }
}
puts "eco: [llength $slew_pins] SRAM input pins above [expr {round($pin_margin * 100)}]% of their slew limit"

set upsized 0
set buffered 0
foreach entry $slew_pins {
  lassign $entry pin initial limit
  set name [get_full_name $pin]
  set driver [net_driver [get_nets -of_objects $pin]]
  set inst [get_cells -of_objects $driver]
  set original [get_property $inst ref_name]
  set master $original
  while {[pin_slew $pin] > $pin_margin * $limit} {
    set next [stronger $master]
    if {$next eq ""} break
    replace_cell $inst $next
    set master $next
    incr upsized
  }
  set action [expr {$master eq $original ? "kept [get_full_name $inst] $original" : \
    "resized [get_full_name $inst] $original to $master"}]
  if {[pin_slew $pin] > $pin_margin * $limit} {
    insert_buffer -buffer_cell $input_buffer -load_pins [list $pin] -location [beside $pin] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net
    append action ", buffered with $input_buffer"
    incr buffered
  }
  puts [format "eco: slew %s %.3f -> %.3f ns (limit %.4f), %s" $name $initial [pin_slew $pin] $limit $action]
}

# OUTPUT LOAD
set load_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[net_load $net] > $pin_margin * $load_limit} {
      lappend load_pins $pin
    }
  }
}
puts "eco: [llength $load_pins] SRAM output pins above [expr {round($pin_margin * 100)}]% of [expr {$load_limit * 1e15}] fF"

foreach pin $load_pins {
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set initial [net_load $net]
  lassign [pin_point $pin] x y
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_point $load] load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load]
  }
  if {[llength $loads] < 2} {
    puts [format "eco: load %s %.1f fF on a single load, left as it is" $name [expr {$initial * 1e15}]]
    continue
  }
  set loads [lsort -real -index 0 $loads]
  set moved {}
  foreach entry [lrange $loads 1 end] {
    lappend moved [lindex $entry 1]
  }
  # insert_buffer numbers the cell and the net from one counter each, so equal prefixes can give a cell and a net
  # the same name, which the written netlist cannot hold
  insert_buffer -buffer_cell $output_buffer -load_pins $moved -location [beside $pin] \
    -buffer_name eco_load_buffer -net_name eco_load_net
  puts [format "eco: load %s %.1f -> %.1f fF, %s takes %d of %d loads, %s kept at %.1f um" $name \
    [expr {$initial * 1e15}] [expr {[net_load [get_nets -of_objects $pin]] * 1e15}] $output_buffer [llength $moved] \
    [llength $loads] [get_full_name [lindex $loads 0 1]] [expr {double([lindex $loads 0 0]) / $dbu}]]
  incr buffered
}
puts "eco: SRAM pins repaired with $upsized resizes and $buffered buffers"
