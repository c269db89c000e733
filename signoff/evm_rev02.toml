include = ["signoff/evm.limits.toml", "signoff/evm_power.toml", "signoff/evm_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/8_final.odb"
gds = "build/eco/final.gds"

# COMMITTED VIEWS
[[rebuilt]]
committed = "doc/evm_pins.rst"
built = "build/eco/views/evm_pins.rst"

# ECO
# Release 1.2's final database is the start. Ports, pins, outline, clock tree and placement stay as they are, but
# for the cells that the ECO removes.
[frozen]
start = "build/evm/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds from the synthesized cones of the 50 changed registers (eco/cones.py, before the ECO was run): 533 cells in
# the new cones and 483 in the release's, buffers looked through
[[goal]]
figure = "cells_added"         # the new cones, fill where swept cells stood, fill around each new cell
max = 1549

[[goal]]
figure = "cells_removed"       # the release's cones with half again for their repair cells, one fill cell per new cell
max = 1258

[[goal]]
figure = "cells_resized"       # start cells keep their sizes
max = 0

[[goal]]
figure = "cells_moved"         # start cells stay locked
max = 0

[[goal]]
figure = "nets_rerouted"       # three nets for each new cell: its output, a leaf and a neighbour
max = 1600
