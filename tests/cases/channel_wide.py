# ============================================================================
# channel_wide.py : top database with a widened partition channel
# ============================================================================
#
# openroad -python -no_splash -exit tests/cases/channel_wide.py INPUT OUTPUT
#
# tests/check_floorplan.py --final must fail on OUTPUT with
# channel/u_corr0-u_corr1 at 20 um over the limit.

import sys

from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

east = block.findInst("u_corr1")
if east is None:
    sys.exit(f"channel_wide: {source} has no u_corr1")
x, y = east.getLocation()
east.setPlacementStatus("PLACED")
east.setLocation(x + 20 * block.getDbUnitsPerMicron(), y)
east.setPlacementStatus("FIRM")

design.writeDb(target)
