#!/bin/bash
# Runs the four-state reset check in Icarus; exits non-zero unless the bench printed RESET-X PASS.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/reset_x
rtl_root=${RTL_ROOT:-rtl}
mkdir -p "$out"

iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb \
  "$rtl_root"/common/*.sv "$rtl_root"/stream/*.sv "$rtl_root"/top/*.sv \
  tb/models/*.sv tb/reset_x_tb.sv 2>&1 | tee "$out/compile.log"

timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
grep "RESET-X" "$out/sim.log" || true

if grep -q "RESET-X FAIL" "$out/sim.log"; then
  exit 1
fi
grep -q "^RESET-X PASS$" "$out/sim.log"
