yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out_dir $::env(ECO_DIR)

# The release's and the revision's synthesized netlists, with the kit's cells as black boxes, for eco/cones.py
foreach {name netlist} [list release $::env(RELEASE_NETLIST) revision $out_dir/1_synth.v] {
  design -reset
  read_liberty -lib $slow_lib
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
  }
  read_verilog $netlist
  hierarchy -check -top evm
  write_json $out_dir/${name}_netlist.json
}
