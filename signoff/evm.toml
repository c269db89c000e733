include = ["signoff/evm.limits.toml", "signoff/evm_power.toml", "signoff/evm_common.toml"]
design = "design.json"

[files]
synth = "build/evm/1_synth.v"
odb = "build/evm/8_final.odb"
gds = "build/evm/final.gds"

# COMMITTED VIEWS
[[rebuilt]]
committed = "doc/evm_pins.rst"
built = "build/evm/views/evm_pins.rst"
