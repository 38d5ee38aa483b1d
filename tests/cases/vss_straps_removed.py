# ============================================================================
# vss_straps_removed.py : partition grid with most VSS straps removed
# ============================================================================
#
# openroad -python -no_init -no_splash -exit tests/cases/vss_straps_removed.py INPUT OUTPUT
#
# flow/ir.tcl, run in the ir stage's session with INPUT set to OUTPUT, must
# end with a FAIL line for VSS only. The straps at both ends stay, and over
# each SRAM the one nearest the outline, which is all that the SRAM supply
# pins and the short rails beside the SRAMs need to stay connected. The rails
# between the two SRAM straps are then fed from their ends only.

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

net = block.findNet("VSS")
if net is None:
    sys.exit(f"vss_straps_removed: {source} has no VSS net")

straps = sorted(
    (box for wire in net.getSWires() for box in wire.getWires()
     if not box.isVia() and box.getTechLayer().getName() == "TopMetal1"),
    key=lambda box: box.xMin())
if len(straps) < 6:
    sys.exit(f"vss_straps_removed: only {len(straps)} TopMetal1 straps on VSS")

# Straps kept
middle = block.getDieArea().xCenter()
kept = {straps[0].xMin(), straps[-1].xMin()}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = inst.getBBox()
    over = [box.xMin() for box in straps
            if box.xMin() >= outline.xMin() and box.xMax() <= outline.xMax()]
    if not over:
        sys.exit(f"vss_straps_removed: no VSS strap over {inst.getName()}")
    kept.add(min(over) if (outline.xMin() + outline.xMax()) // 2 < middle else max(over))

removed = [(box.xMin(), box.xMax()) for box in straps if box.xMin() not in kept]
for box in [box for box in straps if box.xMin() not in kept]:
    odb.dbSBox.destroy(box)
dbu = block.getDbUnitsPerMicron()

# The pin boxes lie on the straps and would carry the current on their own,
# so the pin is made again from the boxes that remain
pins = 0
for port in net.getBTerms():
    for pin in list(port.getBPins()):
        boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for box in pin.getBoxes()
                 if not any(box.xMin() >= low and box.xMax() <= high for low, high in removed)]
        pins += len(list(pin.getBoxes())) - len(boxes)
        status = pin.getPlacementStatus()
        odb.dbBPin.destroy(pin)
        if boxes:
            pin = odb.dbBPin.create(port)
            for layer, *corners in boxes:
                odb.dbBox.create(pin, layer, *corners)
            pin.setPlacementStatus(status)
if pins != len(removed):
    sys.exit(f"vss_straps_removed: {pins} pin boxes for {len(removed)} straps")

print(f"vss_straps_removed: {len(removed)} of {len(straps)} VSS straps and their pins removed, "
      f"kept at x = {', '.join(f'{x / dbu:.1f}' for x in sorted(kept))} um")
design.writeDb(target)
