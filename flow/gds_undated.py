import sys

import klayout.db as db

# The merge stamps the library and every cell with the time of the run. Written again without those stamps, the
# GDS of one database is the same file from build to build, so its published sum can be checked.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"gds: {target} written without time stamps, {len(list(layout.each_cell()))} cells")
