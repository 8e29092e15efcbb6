# gds_timeless.py : rewrite a GDS file without the writer's date stamps
#
# The stream-out stamps the date into the library and every cell, so a layout rebuilt from the
# same database got a new checksum, and a level that had judged the old file no longer matched.
# This rewrites the file in place with the dates zeroed; shapes, cells and texts are unchanged.
# Usage: klayout -zz -rd gds=FILE -r scripts/gds_timeless.py
import os
import sys
import pya

path = gds  # noqa: F821 (set by klayout -rd)
layout = pya.Layout()
layout.read(path)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
temporary = path + ".timeless"
layout.write(temporary, options)
if os.path.getsize(temporary) == 0:
    sys.exit("gds_timeless: empty output for " + path)
os.replace(temporary, path)
