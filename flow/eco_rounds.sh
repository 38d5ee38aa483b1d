#!/bin/bash
# ============================================================================
# eco_rounds.sh : extraction and repair rounds on the routed layout
# ============================================================================

# Each round extracts in a session of its own, because extraction reorders
# the wires of the database it runs in, and stops once nothing is left to
# repair
set -eo pipefail

input=$INPUT
for round in $(seq 1 "$ECO_ROUNDS"); do
  spef=$REPORT_DIR/eco_$round.spef
  INPUT=$input SPEF=$spef $OPENROAD flow/rcx.tcl
  INPUT=$input SPEF=$spef OUTPUT=$REPORT_DIR/eco_$round.odb ECO_REPORT=$REPORT_DIR/eco_$round.txt \
    $OPENROAD flow/eco.tcl
  input=$REPORT_DIR/eco_$round.odb
  if grep -q '^nothing to repair' "$REPORT_DIR/eco_$round.txt"; then
    break
  fi
done
cp "$input" "$OUTPUT.tmp"
mv "$OUTPUT.tmp" "$OUTPUT"
