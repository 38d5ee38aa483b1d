#!/bin/bash
# ============================================================================
# handoff_repeat.sh : two builds of the hand-off set give equal checksums
# ============================================================================
# Usage: tests/handoff_repeat.sh FIRST SECOND
#
# FIRST and SECOND are two hand-off folders built from the same layouts. Every
# file that the manifest lists (everything but the logs) must be in both, with
# equal SHA-256 sums. An empty or missing folder, a file in one folder only
# or a sum that differs fails the check.

set -u
first=${1:?first hand-off folder}
second=${2:?second hand-off folder}

# $(1) folder: relative path and SHA-256 of each file outside the logs
sums() {
  (cd "$1" && find . -type f -not -path '*/logs/*' -not -name '*.tmp' | LC_ALL=C sort | xargs -r sha256sum)
}

for folder in "$first" "$second"; do
  if [ ! -d "$folder" ]; then
    echo "FAIL handoff repeat: no folder $folder"
    exit 1
  fi
done
a=$(sums "$first") || { echo "FAIL handoff repeat: cannot read $first"; exit 1; }
b=$(sums "$second") || { echo "FAIL handoff repeat: cannot read $second"; exit 1; }
count=$(printf '%s\n' "$a" | grep -c .)
if [ "$count" -eq 0 ]; then
  echo "FAIL handoff repeat: $first holds no file"
  exit 1
fi

differ=$(diff <(printf '%s\n' "$a") <(printf '%s\n' "$b"))
if [ -n "$differ" ]; then
  printf '%s\n' "$differ" | grep '^[<>]' | head -40
  changed=$(printf '%s\n' "$differ" | grep -c '^<')
  echo "FAIL handoff repeat: $changed of $count files of $first differ from, or are missing in, $second"
  exit 1
fi
echo "PASS handoff repeat: $count files, equal SHA-256 sums in $first and $second"
