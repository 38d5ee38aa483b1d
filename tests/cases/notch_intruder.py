# ============================================================================
# notch_intruder.py : partition copy with metal beside its clock pin
# ============================================================================
# flow/clock_pin_notch.py must stop on the copy and leave the LEF unchanged:
#   INPUT=build/correlator/final.odb OUTPUT=/tmp/intruder.odb \
#     openroad -python tests/cases/notch_intruder.py
#   cp build/correlator/views/correlator.lef /tmp/intruder.lef
#   INPUT=/tmp/intruder.odb LEF=/tmp/intruder.lef openroad -python flow/clock_pin_notch.py
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# A 0.2 um VSS stub 0.22 um west of the clock pin, inside the opening
pin = block.findBTerm("core_clk").getBPins()[0].getBoxes()[0]
stub = odb.dbSWire.create(block.findNet("VSS"), "ROUTED")
x0 = pin.xMin() - int(0.42 * dbu)
odb.dbSBox.create(stub, pin.getTechLayer(), x0, pin.yMin(), x0 + int(0.2 * dbu), pin.yMax(), "STRIPE")
design.writeDb(os.environ["OUTPUT"])
