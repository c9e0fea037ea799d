#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${TOP_NETLIST:-build/zircon_redm/final.v}
stream_netlist=${STREAM_NETLIST:-build/redm_stream/final.v}
out=${OUT:-build/gate/reset_x}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "RESET-X FAIL: $*"
  exit 1
}

for file in "$top_netlist" "$stream_netlist"; do
  [ -s "$file" ] || fail "missing $file"
done

# CELL MODELS
# The kit's models exist for the R flavour only, so a run-time copy is renamed for L and SL. Flop
# and latch outputs get 20 ps, because a zero-delay model lets data race through clock buffers.
cells=$out/cells
mkdir -p "$cells"
for flavour in R L SL; do
  for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' \
        "$model" > "$cells/${flavour}_$(basename "$model")"
  done
done
grep -q 'buf #(0.02) (QN, int_fwire_IQN)' "$cells"/R_asap7sc7p5t_SEQ_*.v || fail "flop output delay not applied"

# COMPILE AND RUN
start=$(date +%s)
iverilog -g2012 -DRESET_X_NETLIST -o "$out/sim.vvp" -s reset_x_tb "$cells"/*.v tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_128x64.sv "$stream_netlist" "$top_netlist" tb/reset_x_tb.sv \
  > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
compiled=$(date +%s)
timeout "${SIM_TIMEOUT:-3600}" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
finished=$(date +%s)

grep "RESET-X" "$out/sim.log" || true
echo "icarus: compile $((compiled - start)) s, run $((finished - compiled)) s"
if grep -q "RESET-X FAIL" "$out/sim.log"; then
  exit 1
fi
grep -q "^RESET-X PASS$" "$out/sim.log" || fail "no verdict in $out/sim.log"
