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
# (E16) without this list.
[frozen]
start = "build/evm/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_154970_", "_154972_", "_154976_", "_154978_", "_154981_", "_154985_", "_154987_", "_154989_", "_154995_",
    "_154998_", "_155000_", "_155001_", "_155003_", "_155005_", "_155007_", "_155009_", "_155012_", "_155014_",
    "_155015_", "_155017_", "_155019_", "_155021_", "_155023_", "_155024_", "_155026_", "_155028_", "_155029_",
    "_155031_", "_155033_", "_155034_", "_155036_", "_155038_", "_155039_", "_155041_", "_155043_", "_155047_",
    "_155051_", "_155053_", "_155057_", "_155061_", "_155063_", "_155067_", "_155071_", "_155073_", "_155077_",
    "_155081_", "_155083_", "_155085_", "_155088_", "_155092_", "_155094_", "_155097_", "_155101_", "_155103_",
    "_155104_", "_155108_", "_155112_", "_155114_", "_155117_", "_155121_", "_155123_", "_155124_", "_155126_",
    "_155128_", "_155129_", "_155131_", "_155135_", "_155137_", "_155142_", "_155147_", "_155149_", "_155154_",
    "_155158_", "_155160_", "_155161_", "_155165_", "_155169_", "_155171_", "_155174_", "_155178_", "_155180_",
    "_155181_", "_155183_", "_155187_", "_155192_", "_155194_", "_155197_", "_155201_", "_155203_", "_155204_",
    "_155208_", "_155212_", "_155214_", "_155217_", "_155221_", "_155223_", "_155224_", "_155226_", "_155228_",
    "_155231_", "_155234_", "_155236_", "_155237_", "_155241_", "_155244_", "_155245_", "_155247_", "_155249_",
    "_155251_", "_155253_", "_155255_", "_155258_", "_155261_", "_155263_", "_155264_", "_155266_", "_155268_",
    "_155270_", "_155272_", "_155275_", "_155277_", "_155278_", "_155280_", "_155282_", "_155284_", "_155286_",
    "_155287_", "_155289_", "_155291_", "_155292_", "_155294_", "_155296_", "_155297_", "_155299_", "_155301_",
    "_155302_", "_155304_", "_155306_", "_155308_", "_155312_", "_155314_", "_182732_", "_182734_", "_182736_",
    "_182738_", "_182740_", "_182742_", "_182744_", "_182746_", "_182748_", "_182750_", "_182752_", "_182753_",
    "_182755_", "_182757_", "_182759_", "_182761_", "_182764_", "_182766_", "_182768_", "_182770_", "_182772_",
    "_182774_", "_182776_", "_182778_", "_182780_", "_182782_", "_182784_", "_182786_", "_182788_", "_182790_",
    "_182792_", "_182794_", "_182797_", "_182799_", "_182801_", "_182803_", "_182805_", "_182807_", "_182808_",
    "_182812_", "_182814_", "_182816_", "_182818_", "_182820_", "_182822_", "_182824_", "_182826_", "_182828_",
    "_182830_", "_182832_", "_182834_", "_182837_", "_182839_", "_182841_", "_182843_", "_182845_", "_182847_",
    "_182849_", "_182851_", "_182853_", "_182855_", "_182857_", "_182859_", "_182861_", "_182863_", "_182865_",
    "_182867_", "_182869_", "_182870_", "_182872_", "_182874_", "_182876_", "_182878_", "_182880_", "_182882_",
    "_182883_", "_182884_", "_182886_", "_182887_", "_182889_", "_182891_", "_182893_", "_182894_", "_182896_",
    "_182898_", "_182900_", "_182902_", "_182904_", "_182906_", "_182908_", "_182910_", "_182912_", "_182914_",
    "_182916_", "_182918_", "_182920_", "_182928_", "_182930_", "_182932_", "_182934_", "_182936_", "_182938_",
    "_182940_", "_182942_", "_182944_", "_182947_", "_182949_", "_182951_", "_182953_", "_182962_", "_183979_",
    "_184364_", "_184366_", "place17257", "place17360", "place17394", "place17491", "place17492", "place17493",
    "place17655", "place17656", "place17711", "place17712", "place17713", "place19137", "place19341", "place19539",
    "place21413", "place21475", "place22133", "place22144", "place22866", "wire23164"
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
