set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set_thread_count $::env(NUM_THREADS)

# Wall time of each step, counted from the start of the stage
set stage_start [clock seconds]
proc stamp {step} {
  puts [format "time %s: %d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# CORNERS
# Stages load the slow and the fast corner. A session that times or repairs one corner alone names it in
# TIMING_CORNER, because with both loaded the generated ctl_clk takes the slow latency up to its gate at the fast
# corner too.
set corners {slow fast}
if {[info exists ::env(TIMING_CORNER)]} {
  set corners $::env(TIMING_CORNER)
}
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
}

# The SRAM views give their output limit in farads under a picofarad unit, so the flow reads copies that state
# the 0.064 pF of their load tables
file mkdir $build/lib
foreach master $macro_masters {
  foreach corner $corners {
    set view [dict get $macro_views $corner]
    set source [open $platform/lib/${master}_$view.lib]
    set text [read $source]
    close $source
    regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
    set copy [open $build/lib/${master}_$view.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $build/lib/${master}_$view.lib
  }
}

# Hold repair on the global routes and in the ECO keeps this margin at each corner
set eco_hold_margin 0.05

# Any warning while reading the SDC is taken as an error, so that a constraint which matches nothing stops the flow
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  # Clock gates come from the RTL alone, and decaps would only take area
  set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_antennanp}]
  tee -variable messages -quiet [list read_sdc $sdc]
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-} $messages]} {
    error "constraints do not apply cleanly to the design"
  }
  source $::platform/setRC.tcl

  # Repair holds every net to 0.6 ns of slew, well inside the library's 2.5 ns. In run R3 the extracted loads came
  # out up to 2.5 times the placement estimate, and single-drive cells on 600 um nets then reached 2.8 ns.
  set_max_transition 0.6 [current_design]
}

proc load_checkpoint {name} {
  read_db $::build/$name.odb
  read_constraints
}

# CLOCK NETS
# Found from the clock port through buffers and the clock input of each gate
proc clock_nets {} {
  set nets {}
  set queue [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || ($master eq "sg13g2_slgcp_1" && [get_property $pin lib_pin_name] eq "CLK")} {
        # A dummy load of the tree has its output open, and the net of an open pin reads NULL
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {$output ni {"" NULL}} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# The clock pins are the loads of the clock nets on registers, clock gates and macros. The inputs of the tree's own
# buffers and the antenna diodes on its wires are the tree's pins.
proc tree_pin {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match sg13g2_buf_* $master] || $master eq "sg13g2_antennanp"}]
}

proc clock_pins {net} {
  lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[tree_pin $pin]} continue
    set pin
  }
}

proc tree_pins {net} {
  lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![tree_pin $pin]} continue
    set pin
  }
}

proc worst_clock_slew {{kind clock}} {
  set worst 0
  set where ""
  foreach net [clock_nets] {
    foreach pin [${kind}_pins $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  return [list $worst $where]
}

# ONE-CORNER SESSIONS
# A second openroad process runs the commands with one corner loaded, and its output joins this stage's log
proc run_corner {corner name commands} {
  set script $::build/$name.tcl
  set file [open $script w]
  puts $file "source \$::env(FLOW_DIR)/common.tcl"
  puts $file $commands
  close $file
  if {[catch {exec env TIMING_CORNER=$corner openroad -no_init -exit $script 2>@1} output]} {
    puts $output
    error "the $corner session $script failed"
  }
  puts $output
}

# Setup and hold of a checkpoint at the one corner loaded, from the corner's SPEF file where one is given and
# from placement wires otherwise. The SPEF file is read ahead of the constraints, because a port load set before
# the parasitics is timed wrongly until they are read again. Reset pins are timed as sign-off times them.
proc report_corner {label checkpoint {spef ""}} {
  set corner $::corners
  read_db $::build/$checkpoint.odb
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  read_constraints
  if {$spef eq ""} {
    estimate_parasitics -placement
  }
  sta::set_recovery_removal_checks_enabled 1
  if {$corner eq "typ"} {
    lassign [worst_clock_slew] worst where
    puts [format "%s typ: worst clock-pin slew %.3f ns at %s" $label $worst $where]
    lassign [worst_clock_slew tree] worst where
    puts [format "%s typ: worst slew at the tree's buffer and diode pins %.3f ns at %s" $label $worst $where]
    return
  }
  puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}

# STAGE CHECKS
# Sign-off allows 150 ps of clock-pin slew at the typical corner, and the slow corner is never faster
proc check_clock_slew {limit} {
  lassign [worst_clock_slew] worst where
  if {$worst > $limit} {
    error [format "clock-pin slew of %.3f ns at %s is over %.3f ns" $worst $where $limit]
  }
}

proc check_constraints {} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup reports unconstrained or badly clocked paths"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 7} { error "expected seven macros, found [llength $macros]" }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
}
