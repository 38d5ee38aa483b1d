#!/bin/bash
# ============================================================================
# trunk_mend.sh : trunk nets that a general route left without wires
# ============================================================================

# eco_route.tcl counts the trunk nets that its router ripped up and left
# without wires (the top's mend stage, run E1). When there are any, the
# trunk pass routes them alone on the clock layers, with every other net in
# place, and widens them as trunk_wiring.py does after every trunk pass. The
# database INPUT is rewritten in place.
set -eo pipefail

openroad_python="openroad -python -no_splash -exit"
line=$(grep '^trunk nets left without wires' "$ECO_REPORT" | tail -n1)
if [ -z "$line" ]; then
  echo "trunk_mend: no count of unwired trunk nets in $ECO_REPORT" >&2
  exit 1
fi
count=$(echo "$line" | awk '{print $6}')
if [ "$count" = "0" ]; then
  exit 0
fi
echo "trunk_mend: $line"
stem=${INPUT%.odb}
INPUT=$INPUT OUTPUT=${stem}_trunk_mend.odb TRUNK_DRC=${stem}_trunk_mend_drc.rpt \
  $OPENROAD flow/trunk_route.tcl
INPUT=${stem}_trunk_mend.odb OUTPUT=${stem}_trunk_mend.odb $openroad_python flow/trunk_wiring.py
if [ -s "${stem}_trunk_mend_drc.rpt" ] && grep -q '^violation type' "${stem}_trunk_mend_drc.rpt"; then
  echo "trunk_mend: the trunk pass left markers, see ${stem}_trunk_mend_drc.rpt" >&2
  exit 1
fi
mv "${stem}_trunk_mend.odb" "$INPUT"
echo "trunk nets routed again by the trunk pass $count" >> "$ECO_REPORT"
