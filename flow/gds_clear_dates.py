import pya

# The file names arrive as source and target by klayout -rd.
layout = pya.Layout()
layout.read(source)

# WRITE WITHOUT DATES
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
