#!/usr/bin/env bash
# ============================================================================
# run.sh : proof that the result select change keeps the port's behaviour
# ============================================================================
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$(mktemp -d)}
mkdir -p "$work"

# Frozen RTL of the result buffer, and the file as it stands (or a bad
# copy, to see the proof fail)
frozen_commit=6cfaba2
git -C "$repo" show "$frozen_commit:rtl/result_buffer.sv" > "$work/frozen.raw"
cp "$repo/rtl/result_buffer.sv" "$work/changed.raw"
if [[ "${BAD_SELECT:-0}" == 1 ]]; then
  sed -i 's/stored <= entry_valid\[e+1\] ?/stored <= entry_valid[e] ?/' "$work/changed.raw"
fi

# Each copy gets its own name, the depth in place of the package, probes
# of its state, and its clock gates as load enables, which is what a gate
# does to the registers behind it
for copy in frozen changed; do
  python3 - "$work/$copy.raw" "$work/$copy.sv" "$copy" <<'PY'
import sys
source, target, copy = sys.argv[1:]
text = open(source).read()
steps = [
    ("module result_buffer\n", f"module result_buffer_{copy}\n"),
    ("  import tracker_pkg::RESULT_DEPTH;\n", ""),
    ("  output logic        result_accepted\n);",
     "  output logic        result_accepted,\n  output logic [1:0]   probe_valid,\n"
     "  output logic [127:0] probe_stored,\n  output logic [1:0]   probe_reserved,\n"
     "  output logic         probe_full\n);\n  localparam int RESULT_DEPTH = 2;"),
    ("always_ff @(posedge entry_clk) begin",
     "always_ff @(posedge clk) if (load_result[e] | load_shift[e]) begin"),
    ("endmodule",
     "  assign probe_valid = entry_valid;\n  assign probe_stored = {entry_data[1], entry_data[0]};\n"
     "  assign probe_reserved = reserved;\n  assign probe_full = full;\nendmodule"),
]
for old, new in steps:
    if old not in text:
        sys.exit(f"run.sh: {source} no longer holds {old.strip()!r}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
done

cp "$here/miter.sv" "$here/clock_gate_stub.sv" "$here/prove.sby" "$work/"
cd "$work"
sby -f prove.sby > sby.log 2>&1 || true
tail -n1 sby.log
grep -q 'DONE (PASS' sby.log
