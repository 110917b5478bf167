import pya

# This script generates the bad input of case-mask-layers: a GDS whose two top
# cells leave mask_layers.py no single cell to compare.
layout = pya.Layout()
layout.dbu = 0.00025
metal = layout.layer(19, 0)
for name in ("hai", "hai_spare"):
    layout.create_cell(name).shapes(metal).insert(pya.Box(0, 0, 4000, 4000))

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "mask_two_tops.py"
layout.write(output, options)
