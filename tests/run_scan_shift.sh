#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

level=${SCAN_LEVEL:-top}
top_netlist=${TOP_NETLIST:-build/zircon_redm/final.v}
stream_netlist=${STREAM_NETLIST:-build/redm_stream/final.v}
simulator=${SIMULATOR:-icarus}
out=${OUT:-build/gate/scan_$level}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

# INPUTS
netlists=("$stream_netlist")
defines=(-DSCAN_PARTITION)
if [ "$level" = top ]; then
  netlists+=("$top_netlist")
  defines=()
elif [ "$level" != stream ]; then
  fail "SCAN_LEVEL must be top or stream, not $level"
fi
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done

# EXPECTED CHAINS
# The chain report traces the netlists under test unless SCAN_CHAINS names another report. A
# report that finds problems fails the run, but the simulation still runs for every chain traced.
report_status=0
if [ -n "${SCAN_CHAINS:-}" ]; then
  chains=$SCAN_CHAINS
  [ -s "$chains" ] || fail "missing $chains"
elif [ "$level" = top ]; then
  chains=$out/chains.json
  rm -f "$chains"
  python3 flow/scan_chains.py --top "$top_netlist" --partition "$stream_netlist" --json "$chains" \
    > "$out/chains.log" 2>&1 || report_status=1
  grep -E '^scan_chains:|^SCAN CHAINS' "$out/chains.log" | head -20 || true
  [ -s "$chains" ] || fail "the chain report wrote no $chains"
else
  fail "SCAN_CHAINS must name a chain report at the partition level"
fi

# Every chain flop must shift on the rising edge, because only then is the shift delay in cycles
# equal to the flop count.
python3 - "$chains" "$out/chains.txt" <<'EOF' || fail "cannot use the chain report $chains"
import json
import sys

report = json.load(open(sys.argv[1]))
records = [record for record in report["chains"] if record]
with open(sys.argv[2], "w") as table:
    for record in records:
        edges = {label.split("/")[1] for label, count in record["domains"]}
        if edges != {"rise"}:
            sys.exit(f"chain {record['chain']} holds flops on the falling edge: {record['domains']}")
        table.write(f"{record['chain']} {record['length']} {int(record['inverting'])}\n")
print(f"{len(records)} chains in {sys.argv[1]}, {len(report.get('problems', []))} problems")
EOF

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
    iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb "${defines[@]}" "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" vvp -n "$out/sim.vvp" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || true
    ;;
  verilator)
    # The kit's models raise many lint warnings and carry specify blocks that Verilator ignores.
    timeout "${COMPILE_TIMEOUT:-7200}" verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN --top-module scan_shift_tb -Mdir "$out/obj" "${defines[@]}" "${sources[@]}" \
      > "$out/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile error"; }
    compiled=$(date +%s)
    timeout "${SIM_TIMEOUT:-7200}" "$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || true
    ;;
  *)
    fail "SIMULATOR must be icarus or verilator, not $simulator"
    ;;
esac
finished=$(date +%s)

grep -E '^(chain|shifting|SCAN-SHIFT)' "$out/sim.log" || true
echo "$simulator: compile $((compiled - start)) s, run $((finished - compiled)) s"
if grep -q 'SCAN-SHIFT FAIL' "$out/sim.log"; then
  exit 1
fi
grep -q '^SCAN-SHIFT PASS' "$out/sim.log" || fail "no verdict in $out/sim.log"
[ "$report_status" -eq 0 ] || fail "the chain report found problems, see $out/chains.log"
