#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

stream_netlist=${STREAM_NETLIST:-build/redm_stream/final.v}
out=${OUT:-build/gate/reset_x_fault}
mkdir -p "$out"

fail() {
  echo "RESET-X-FAULT FAIL: $*"
  exit 1
}

[ -s "$stream_netlist" ] || fail "missing $stream_netlist"

# FAULTED PARTITION
# The clear of the partition's registered reset is tied off, so the flop can leave its power-up
# value only on a clock edge.
python3 - "$stream_netlist" "$out/stream.v" <<'EOF' || fail "cannot tie off the clear"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = r"(\\reset_n\$_DFF_PN0_\s*\([^;]*?\.RESETN\()[^)]*(\))"
text, count = re.subn(pattern, r"\g<1>1'b1\g<2>", text)
if count != 1:
    sys.exit(f"{count} clears of reset_n$_DFF_PN0_ found, expected 1")
open(target, "w").write(text)
EOF

# RUN
# Every partition's reset must be reported in both phases with the clock stopped.
STREAM_NETLIST=$out/stream.v OUT=$out/run bash tests/run_reset_x_gate.sh > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "RESET-X PASS" "$out/run.log" && fail "the check passed with the clear tied off"
for phase in "power-up, clocks stopped" "core reset, clk stopped"; do
  for stream in 0 1 2 3 4 5 6 7; do
    grep -q "RESET-X FAIL $phase: u_stream$stream reset is" "$out/run.log" \
      || fail "no report of u_stream$stream in phase '$phase'"
  done
done
echo "RESET-X-FAULT PASS"
