#!/bin/bash
# ============================================================================
# eco_rounds.sh : extraction and repair rounds on the routed layout
# ============================================================================

# Each round extracts in a session of its own, because extraction reorders
# the wires of the database it runs in, and stops once nothing is left to
# repair. Every extraction is checked for open nets, because a detailed
# route can leave a net open without a marker (run R3).
set -eo pipefail

openroad_python="openroad -python -no_splash -exit"

input=$INPUT
repaired=
for round in $(seq 1 "$ECO_ROUNDS"); do
  spef=$REPORT_DIR/eco_$round.spef
  report=$REPORT_DIR/eco_$round.txt
  : > "$report"
  INPUT=$input SPEF=$spef $OPENROAD flow/rcx.tcl
  INPUT=$input SPEF=$spef REPORT=$report $openroad_python flow/check_open.py

  # Repair, then the touched trunk nets alone, then every other touched net
  INPUT=$input SPEF=$spef OUTPUT=$REPORT_DIR/eco_${round}_repair.odb ECO_REPORT=$report \
    $OPENROAD flow/eco.tcl
  if grep -q '^nothing to repair' "$report"; then
    repaired=
    break
  fi
  INPUT=$REPORT_DIR/eco_${round}_repair.odb OUTPUT=$REPORT_DIR/eco_${round}_trunks.odb \
    TRUNK_DRC=$REPORT_DIR/eco_${round}_trunk_drc.rpt $OPENROAD flow/trunk_route.tcl
  INPUT=$REPORT_DIR/eco_${round}_trunks.odb OUTPUT=$REPORT_DIR/eco_${round}_trunks.odb \
    $openroad_python flow/trunk_wiring.py
  INPUT=$REPORT_DIR/eco_${round}_trunks.odb OUTPUT=$REPORT_DIR/eco_$round.odb ECO_REPORT=$report \
    $OPENROAD flow/eco_route.tcl
  INPUT=$REPORT_DIR/eco_$round.odb REPORT_DIR=$REPORT_DIR ECO_REPORT=$report OPENROAD="$OPENROAD" \
    bash flow/trunk_mend.sh
  input=$REPORT_DIR/eco_$round.odb
  repaired=$round
done

# The last round's routing is checked as well
if [ -n "$repaired" ]; then
  spef=$REPORT_DIR/eco_last.spef
  INPUT=$input SPEF=$spef $OPENROAD flow/rcx.tcl
  INPUT=$input SPEF=$spef REPORT=$REPORT_DIR/eco_$repaired.txt $openroad_python flow/check_open.py
fi

# The top's sinks against the partitions' span, on the last extraction
if [ -n "$SPAN_REPORT" ]; then
  LIBERTY="$LIBERTY_SLOW" INPUT=$input SPEF=$(dirname "$spef")/$(basename "$spef" .spef)_slow.spef \
    REPORT=$SPAN_REPORT $OPENROAD flow/clock_sinks.tcl
  tail -n1 "$SPAN_REPORT"
  if [ "$SPAN_FAIL" = 1 ] && grep -q '^FAIL' "$SPAN_REPORT"; then
    exit 1
  fi
fi
cp "$input" "$OUTPUT.tmp"
mv "$OUTPUT.tmp" "$OUTPUT"
