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
# for the cells that the ECO removes. The names are the ones that the frozen check printed on the first ECO run
# (E16) without this list, less the ones that the ECO no longer removes since the cones reuse the release's nets:
# the 166 names of build/eco/7_eco_removed.txt of run E18, all of them among E16's (run E17's frozen check printed
# the names of its list that matched no change).
[frozen]
start = "build/evm/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_154970_", "_154972_", "_154976_", "_154978_", "_154981_", "_154985_", "_154987_", "_154989_", "_155001_",
    "_155007_", "_155014_", "_155015_", "_155017_", "_155043_", "_155053_", "_155063_", "_155073_", "_155083_",
    "_155085_", "_155094_", "_155103_", "_155104_", "_155114_", "_155123_", "_155124_", "_155126_", "_155128_",
    "_155129_", "_155131_", "_155137_", "_155228_", "_155236_", "_155237_", "_155245_", "_155247_", "_155249_",
    "_155251_", "_155255_", "_155263_", "_155264_", "_155277_", "_155278_", "_155280_", "_155302_", "_155304_",
    "_155306_", "_155308_", "_155314_", "_182732_", "_182738_", "_182740_", "_182742_", "_182744_", "_182746_",
    "_182748_", "_182750_", "_182752_", "_182753_", "_182755_", "_182757_", "_182759_", "_182761_", "_182764_",
    "_182766_", "_182768_", "_182770_", "_182772_", "_182774_", "_182776_", "_182778_", "_182780_", "_182782_",
    "_182784_", "_182786_", "_182788_", "_182790_", "_182792_", "_182794_", "_182797_", "_182799_", "_182801_",
    "_182803_", "_182805_", "_182812_", "_182814_", "_182816_", "_182818_", "_182820_", "_182822_", "_182824_",
    "_182826_", "_182828_", "_182830_", "_182832_", "_182834_", "_182837_", "_182839_", "_182841_", "_182843_",
    "_182845_", "_182847_", "_182849_", "_182851_", "_182853_", "_182855_", "_182857_", "_182859_", "_182861_",
    "_182863_", "_182865_", "_182867_", "_182869_", "_182870_", "_182872_", "_182874_", "_182876_", "_182878_",
    "_182887_", "_182889_", "_182891_", "_182893_", "_182894_", "_182896_", "_182898_", "_182900_", "_182902_",
    "_182904_", "_182906_", "_182908_", "_182910_", "_182912_", "_182914_", "_182916_", "_182918_", "_182920_",
    "_182928_", "_182930_", "_182932_", "_182934_", "_182936_", "_182938_", "_182940_", "_182942_", "_182944_",
    "_182947_", "_182949_", "_182951_", "_182953_", "_182962_", "_183979_", "_184364_", "_184366_", "place17257",
    "place17360", "place17394", "place17491", "place17492", "place17493", "place17655", "place17656", "place17713", "place19137",
    "place19341", "place19539", "place21413", "wire23164",
]
reason = "the gates, buffers and delay cells of the release's cones that no longer reach a load once the 50 changed registers take their new cones; eco/apply.tcl sweeps them and lists them in build/eco/7_eco_removed.txt"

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
