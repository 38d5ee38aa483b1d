# ============================================================================
# layer_changes.py : wires changed by layer between two routed layouts
# ============================================================================

import collections
import sys

HELD = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def shapes(path):
    found = collections.defaultdict(collections.Counter)
    trunks = set()
    for line in open(path):
        kind, net, layer, *box = line.split()
        found[net][(layer, *box)] += 1
        if kind == "trunk":
            trunks.add(net)
    return found, trunks


before, trunks_before = shapes(sys.argv[1])
after, trunks_after = shapes(sys.argv[2])
if not before or not after:
    sys.exit("layer_changes: a wire dump is empty")

nets = collections.Counter()
added = collections.Counter()
removed = collections.Counter()
changed_nets = set()
for net in set(before) | set(after):
    old, new = before.get(net, collections.Counter()), after.get(net, collections.Counter())
    if old == new:
        continue
    changed_nets.add(net)
    layers = set()
    for key, count in (new - old).items():
        added[key[0]] += count
        layers.add(key[0])
    for key, count in (old - new).items():
        removed[key[0]] += count
        layers.add(key[0])
    for layer in layers:
        nets[layer] += 1

lines = [f"{'layer':<10s} {'nets':>6s} {'added':>7s} {'removed':>8s}"]
for layer in sorted(set(added) | set(removed)):
    lines.append(f"{layer:<10s} {nets[layer]:>6d} {added[layer]:>7d} {removed[layer]:>8d}")
trunks = sorted(changed_nets & (trunks_before | trunks_after))
held = sorted(layer for layer in set(added) | set(removed) if layer in HELD)
lines.append(f"nets with changed wires {len(changed_nets)}, on {len(nets)} layers")
lines.append(f"{'PASS' if not trunks else 'FAIL'} trunks: {len(trunks)} of {len(trunks_before)} trunk nets changed "
             f"{' '.join(trunks[:10])}".rstrip())
lines.append(f"{'PASS' if not held else 'FAIL'} held layers: {' '.join(held) if held else 'no wire changed on'} "
             f"{' '.join(sorted(HELD)) if not held else ''}".rstrip())
print("\n".join(lines))
if trunks or held:
    sys.exit(1)
