# GDS rewritten with zero timestamps (KLayout: -rd source=IN -rd target=OUT)
import pya

layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
