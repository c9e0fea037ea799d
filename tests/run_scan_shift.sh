#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${TOP_NETLIST:-build/zircon_redm/final.v}
stream_netlist=${STREAM_NETLIST:-build/redm_stream/final.v}
simulator=${SIMULATOR:-icarus}
out=${OUT:-build/gate/scan}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

# INPUTS
netlists=("$stream_netlist" "$top_netlist")
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# CHAIN MAP
# The run shifts through the chains as the map gives them. Without SCAN_MAP the chain script
# writes the map from the netlists under test, and a chain report with problems fails the run
# after the simulation.
report_status=0
if [ -n "${SCAN_MAP:-}" ]; then
  map=$SCAN_MAP
  [ -s "$map" ] || fail "missing $map"
else
  map=$out/zircon_redm.chains
  rm -f "$map"
  python3 flow/scan_chains.py --top "$top_netlist" --partition "$stream_netlist" --json "$out/chains.json" \
    --map "$map" > "$out/chains.log" 2>&1 || report_status=1
  grep -E '^scan_chains:|^SCAN CHAINS' "$out/chains.log" | head -20 || true
  [ -s "$map" ] || fail "the chain script wrote no map"
fi
echo "chain map: $map"
python3 tests/scan_map.py "$map" "$out/scan_map.svh" || fail "cannot use the chain map $map"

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

sources=("$cells"/*.v tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv "${netlists[@]}" tb/scan_shift_tb.sv)

# COMPILE AND RUN
start=$(date +%s)
case "$simulator" in
  icarus)
    iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -I "$out" "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || true
    ;;
  verilator)
    # The kit's models raise many lint warnings and carry specify blocks that Verilator ignores.
    timeout "${COMPILE_TIMEOUT:-7200}" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --top-module scan_shift_tb -Mdir "$out/obj" -I"$out" "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" "$out/obj/Vscan_shift_tb" > "$out/sim.log" 2>&1 || true
    ;;
  *)
    fail "SIMULATOR must be icarus or verilator, not $simulator"
    ;;
esac
finished=$(date +%s)

grep -E '^(chain|cells|shifting|SCAN-SHIFT)' "$out/sim.log" || true
echo "$simulator: compile $((compiled - start)) s, run $((finished - compiled)) s"
if grep -q 'SCAN-SHIFT FAIL' "$out/sim.log"; then
  exit 1
fi
grep -q '^SCAN-SHIFT PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
[ "$report_status" -eq 0 ] || fail "the chain report found problems, see $out/chains.log"
