import os

import odb
from openroad import Design, Tech

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()

# The database's own ordering rebuilds every net's paths from the shapes'
# connections, and writes no patch rectangles.
odb.orderWires(design.getLogger(), block)
odb.write_def(block, os.environ["OUT"])
