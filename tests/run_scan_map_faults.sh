#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

map=${SCAN_MAP:-build/handoff/zircon_redm.chains}
out=${OUT:-build/gate/scan_map_faults}
mkdir -p "$out"

fail() {
  echo "SCAN-MAP-FAULTS FAIL: $*"
  exit 1
}

[ -s "$map" ] || fail "missing $map"

# WRONG MAPS
# One copy swaps the pins of two chains of equal length, the other renames a cell.
python3 - "$map" "$out" <<'EOF' || fail "cannot make the wrong maps"
import re
import sys

source, out = sys.argv[1:]
lines = open(source).read().split("\n")
headers = {}
for index, line in enumerate(lines):
    match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)$", line)
    if match:
        headers[int(match.group(1))] = (index, match.group(4), match.group(5))

# Two chains in different partitions with the same length and parity.
first, second = None, None
for chain in sorted(headers):
    for other in sorted(headers):
        if other // 4 != chain // 4 and headers[other][1:] == headers[chain][1:]:
            first, second = chain, other
            break
    if first is not None:
        break
if first is None:
    sys.exit("no two chains of equal length and parity")
swapped = list(lines)
for chain, other in ((first, second), (second, first)):
    index = headers[chain][0]
    swapped[index] = re.sub(r"scan_in\[\d+\] scan_out\[\d+\]", f"scan_in[{other}] scan_out[{other}]", lines[index])
open(f"{out}/swapped.chains", "w").write("\n".join(swapped))
print(f"swapped: the pins of chains {first} and {second}")

# The middle cell of chain 9 gets a name that no cell has.
renamed = list(lines)
cells = [index for index, line in enumerate(lines) if line.startswith("cell ")
         and headers[9][0] < index and (10 not in headers or index < headers[10][0])]
index = cells[len(cells) // 2]
words = lines[index].split()
words[2] += "_renamed"
renamed[index] = " ".join(words)
open(f"{out}/renamed.chains", "w").write("\n".join(renamed))
open(f"{out}/renamed.name", "w").write(words[2].split("/")[-1] + "\n")
print(f"renamed: {lines[index]}")
EOF

# RUNS
# Each must fail for its own reason: the swapped chains in the cells of both, and the renamed cell
# when the simulator binds the map to the netlist.
status=0
OUT=$out/swapped SCAN_MAP=$out/swapped.chains bash tests/run_scan_shift.sh > "$out/swapped.log" 2>&1 || true
grep -E '^(cells|chain .*cells|SCAN-SHIFT)' "$out/swapped.log" || true
if ! grep -q '^SCAN-SHIFT FAIL: 2 of 32 chains do not hold their pattern' "$out/swapped.log"; then
  echo "the map with two chains swapped did not fail on exactly those two chains"
  status=1
fi

OUT=$out/renamed SCAN_MAP=$out/renamed.chains bash tests/run_scan_shift.sh > "$out/renamed.log" 2>&1 || true
tail -n 3 "$out/renamed.log"
name=$(cat "$out/renamed.name")
if ! grep -q 'SCAN-SHIFT FAIL: compile error' "$out/renamed.log" || ! grep -qF "$name" "$out/renamed/compile.log"; then
  echo "the map with a renamed cell did not fail on that cell"
  status=1
fi

[ "$status" -eq 0 ] || fail "a wrong map was not caught"
echo "SCAN-MAP-FAULTS PASS: both wrong maps failed"
