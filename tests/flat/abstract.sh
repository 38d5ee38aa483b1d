#!/bin/bash
# ============================================================================
# abstract.sh : partition models against flat timing at the ports
# ============================================================================
# Usage: tests/flat/abstract.sh OUT TOP_STEM MODEL_STEM FLAT_DIR
# The models are MODEL_STEM_CORNER.lib in func mode and
# MODEL_STEM_shift_CORNER.lib in shift mode, at the slow, typ and fast
# corners, unless MODEL_CORNER names another file for both modes.

set -u
cd "$(dirname "$0")/../.."

out=${1:?output folder}
top=${2:?top stem}
model=${3:?model stem}
flat=${4:?flat timing folder}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------
failed=()
sessions=0
worst=
worst_magnitude=0
for mode in func shift; do
  for corner in slow typ fast; do
    liberty=LIBERTY_$corner
    name=CORNER_$corner
    role=ROLE_$corner
    override=MODEL_$corner
    report=$out/${mode}_${!name}_compare.txt
    sessions=$((sessions + 1))
    rm -f "$report" "$out/${mode}_${!name}_ports.txt"
    view=$corner
    [ $mode = shift ] && view=shift_$corner
    LIBERTY="${!liberty}" MODEL="${!override:-${model}_$view.lib}" \
      SIGNOFF_MODE=$mode SIGNOFF_CORNER="${!name}" SIGNOFF_ROLE="${!role}" \
      TOP_NETLIST=$top.v TOP_SPEF=${top}_$corner.spef FLAT_PORTS="$flat/${mode}_${!name}_ports.txt" \
      FLAT_REFERENCE="$flat/${mode}_${!name}_reference.txt" \
      DESIGN_NAME=$(basename "$top") SDC_FILE=constraints/$(basename "$top")_$mode.sdc REPORT_DIR="$out" \
      timeout 900 sta -no_splash -exit tests/flat/abstract_compare.tcl > "$out/${mode}_$corner.log" 2>&1
    status=$?
    line=$(grep -h '^\(PASS\|FAIL\) abstract' "$report" 2>/dev/null)
    if [[ $line =~ worst\ difference\ ([-+][0-9.]+)\ ns\ at\ ([^,]+) ]]; then
      magnitude=${BASH_REMATCH[1]#[-+]}
      if [ -z "$worst" ] || awk "BEGIN { exit !($magnitude > ${worst_magnitude}) }"; then
        worst="${BASH_REMATCH[1]} ns at ${BASH_REMATCH[2]}, $mode ${!name}"
        worst_magnitude=$magnitude
      fi
    fi
    if [ $status -eq 0 ] && grep -q '^PASS' "$report"; then
      grep '^PASS' "$report"
    else
      failed+=("$mode $corner")
      grep -h '^FAIL' "$report" 2>/dev/null || echo "FAIL abstract $mode $corner: $(tail -n1 "$out/${mode}_$corner.log")"
    fi
  done
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ ${#failed[@]} -ne 0 ]; then
  echo "FAIL abstract: ${#failed[@]} of $sessions sessions beyond the tolerance or optimistic in hold, worst ${worst:-not found}"
  exit 1
fi
echo "PASS abstract: every port within the tolerance and none optimistic in hold, in both modes at three corners, worst $worst"
