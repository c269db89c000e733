yosys -import

# Cell count of one unit, mapped to the slow library without ABC's buffering, for the sizing record.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set unit $::env(UNIT)

read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_slang --top $unit --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $unit
synth -top $unit -flatten -booth -run :fine
synth -top $unit -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $slow_lib -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2
opt
abc -liberty $slow_lib -D 8333
opt_clean -purge
tee -o $::env(OUT) stat -liberty $slow_lib

# CELLS BY KIND
source scripts/cell_kind.tcl
set report [open $::env(OUT)]
set statistics [read $report]
close $report
foreach kind $cell_kinds {
  set count($kind) 0
}
foreach line [split $statistics \n] {
  if {[regexp {^\s*([0-9]+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\S+)$} $line -> number master]} {
    incr count([cell_kind $master]) $number
  }
}
set report [open $::env(OUT) a]
foreach kind $cell_kinds {
  puts $report "kind $kind $count($kind)"
}
close $report
