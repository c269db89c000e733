source [file join [file dirname [info script]] cell_kind.tcl]

set units {u_input u_timing u_state u_equalizer u_carrier u_slicer u_stats u_regs u_clocks}
set groups {outputs clock_tree hold repair ports scan ties antenna fill unattributed}

# Group of an instance that the flow added, by the name its tool gave it
proc added_group {name master} {
  switch -regexp -- $name {
    {^(clkbuf|clkload|delaybuf)} {return clock_tree}
    {^hold[0-9]+$} {return hold}
    {^(place|fanout|rebuffer|wire|split|max_cap|load_slew)[0-9]+$} {return repair}
    {^eco_(load|slew)_buffer[0-9]*$} {return repair}
    {^(input|output)[0-9]+$} {return ports}
    {^scan_[a-z]+_buffer[0-9]*$} {return scan}
    {^ANTENNA_} {return antenna}
    {^FILLER_} {return fill}
  }
  if {[cell_kind $master] eq "ties"} {
    return ties
  }
  return ""
}

proc main {} {
  global units groups cell_kinds size_kinds

  # DESIGN
  set input $::env(CELL_INPUT)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  if {![file readable $input]} {
    error "cannot read $input"
  }
  switch -glob -- $input {
    *.odb {
      read_db $input
    }
    *.v {
      read_lef $platform/lef/sg13g2_tech.lef
      read_lef $platform/lef/sg13g2_stdcell.lef
      foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
        read_lef $platform/lef/$master.lef
      }
      read_verilog $input
      link_design evm
    }
    default {
      error "$input is neither a database (.odb) nor a netlist (.v)"
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$input holds no instances"
  }

  # KIND AND NAMED UNIT
  set queue {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind_of($inst) [cell_kind $master]
    if {[regexp {^(u_[a-z]+)\\?/} $name -> unit]} {
      if {$unit ni $units} {
        error "instance $name belongs to no known unit"
      }
      set owner($inst) $unit
      set reach($inst) $unit
      lappend seeds($unit) $inst
    } elseif {[regexp {^_[0-9]+_$} $name]} {
      set owner($inst) ""
    } elseif {[set group [added_group $name $master]] ne ""} {
      set owner($inst) $group
    } else {
      error "instance $name ($master) has a name that gives no unit or flow step"
    }
  }
  foreach unit $units {
    if {[info exists seeds($unit)]} {
      lappend queue {*}$seeds($unit)
    }
  }

  # Synthesis leaves its own cells unnamed, so each one goes to the unit of the nearest named cell that it drives,
  # through any cells that the flow added. A cell shared by several units goes to the first one found. Cells that
  # reach no unit are then walked back from the output ports.
  set index 0
  foreach pass {units outputs} {
    if {$pass eq "outputs"} {
      foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        foreach pin [$net getITerms] {
          set driver [$pin getInst]
          if {[$pin getIoType] ne "OUTPUT" || [info exists reach($driver)]} continue
          set reach($driver) outputs
          if {$owner($driver) eq ""} {
            set owner($driver) outputs
          }
          lappend queue $driver
        }
      }
    }
    for {} {$index < [llength $queue]} {incr index} {
      set inst [lindex $queue $index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [info exists seen($net)]} continue
        set seen($net) 1
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach pin [$net getITerms] {
          if {[$pin getIoType] ne "OUTPUT"} continue
          set driver [$pin getInst]
          if {[info exists reach($driver)]} continue
          set reach($driver) $reach($inst)
          if {$owner($driver) eq ""} {
            set owner($driver) $reach($inst)
          }
          lappend queue $driver
        }
      }
    }
  }

  # COUNT
  foreach inst [$block getInsts] {
    set row $owner($inst)
    if {$row eq ""} {
      set row unattributed
    }
    incr count($row,$kind_of($inst))
    incr count($row,all)
    incr count(total,$kind_of($inst))
    incr count(total,all)
  }

  # TABLE
  set lines {}
  lappend lines [format "%-14s%s" unit [join [lmap kind [concat $cell_kinds all] {format %12s $kind}] ""]]
  foreach row [concat $units $groups total] {
    if {![info exists count($row,all)]} continue
    set line [format %-14s $row]
    foreach kind [concat $cell_kinds all] {
      append line [format %12d [expr {[info exists count($row,$kind)] ? $count($row,$kind) : 0}]]
    }
    lappend lines $line
  }
  set size 0
  foreach kind $size_kinds {
    if {[info exists count(total,$kind)]} {
      incr size $count(total,$kind)
    }
  }
  set others [expr {[info exists count(total,others)] ? $count(total,others) : 0}]
  lappend lines "standard cells: [expr {$count(total,all) - $others}], macros, antenna diodes and fill aside"
  lappend lines "size rule: $size cells ([join $size_kinds {, }]), buffers, delay cells, ties, macros and physical cells aside"
  puts [join $lines \n]
  if {[info exists ::env(CELL_TABLE)]} {
    set file [open $::env(CELL_TABLE) w]
    puts $file "input $input"
    puts $file [join $lines \n]
    close $file
  }
}

if {[catch main message]} {
  puts stderr "cell count: $message"
  exit 1
}
exit 0
