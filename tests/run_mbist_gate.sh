#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${TOP_NETLIST:-build/zircon_redm/final.v}
stream_netlist=${STREAM_NETLIST:-build/redm_stream/final.v}
simulator=${SIMULATOR:-icarus}
out=${OUT:-build/gate/mbist}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "MBIST-GATE FAIL: $*"
  exit 1
}

for file in "$top_netlist" "$stream_netlist"; do
  [ -s "$file" ] || fail "missing $file"
done

# A stuck bit planted through MBIST_STUCK ("path suffix, bit, value" of one SRAM model) must make the
# run fail.
plusargs=()
if [ -n "${MBIST_STUCK:-}" ]; then
  read -r stuck_path stuck_bit stuck_value <<< "$MBIST_STUCK"
  plusargs=(+sram_stuck="$stuck_path" +sram_stuck_bit="$stuck_bit" +sram_stuck_value="$stuck_value")
  echo "stuck bit planted: ${plusargs[*]}"
fi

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

sources=("$cells"/*.v tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
         "$stream_netlist" "$top_netlist" tb/mbist_gate_tb.sv)

# COMPILE AND RUN
start=$(date +%s)
case "$simulator" in
  icarus)
    iverilog -g2012 -o "$out/sim.vvp" -s mbist_gate_tb "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
    ;;
  verilator)
    # The kit's models raise many lint warnings and carry specify blocks that Verilator ignores.
    timeout "${COMPILE_TIMEOUT:-7200}" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --top-module mbist_gate_tb -Mdir "$out/obj" "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" "$out/obj/Vmbist_gate_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
    ;;
  *)
    fail "SIMULATOR must be icarus or verilator, not $simulator"
    ;;
esac
finished=$(date +%s)

grep -E '^(MBIST|macro)' "$out/sim.log" || true
echo "$simulator: compile $((compiled - start)) s, run $((finished - compiled)) s"
if grep -q 'MBIST-GATE FAIL' "$out/sim.log"; then
  exit 1
fi
grep -q '^MBIST-GATE PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
