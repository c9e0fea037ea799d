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

# SEQUENCE
# The run plays the MBIST sequence line by line, through the TAP unless MBIST_PORT=csr. Without
# MBIST_SEQUENCE it is written from the netlists under test.
port=${MBIST_PORT:-tap}
if [ -n "${MBIST_SEQUENCE:-}" ]; then
  sequence=$MBIST_SEQUENCE
  [ -s "$sequence" ] || fail "missing $sequence"
else
  sequence=$out/zircon_redm.mbist
  python3 flow/mbist_sequence.py --top "$top_netlist" --partition "$stream_netlist" --out "$sequence" \
    || fail "cannot write the sequence"
fi
plusargs=(+sequence="$sequence" +port="$port")

# FAULTS
# MBIST_FAULTS names a file of faulty macros, one "instance bit value" a line, with the instance
# as the sequence names it. The SRAM models take one stuck bit for all of them, and the run passes
# only if the sequence reports exactly these macros and no other.
planted=()
if [ -n "${MBIST_FAULTS:-}" ]; then
  [ -s "$MBIST_FAULTS" ] || fail "missing $MBIST_FAULTS"
  paths=()
  columns=()
  while read -r instance bit value rest; do
    case "$instance" in ''|'#'*) continue ;; esac
    [ -n "$value" ] && [ -z "$rest" ] || fail "cannot read the fault line '$instance $bit $value $rest'"
    awk -v name="$instance" '$1 == "macro" && $3 == name { found = 1 } END { exit !found }' "$sequence" \
      || fail "$instance is no macro of $sequence"
    planted+=("$instance")
    paths+=("${instance//\//.}")
    columns+=("$bit $value")
  done < "$MBIST_FAULTS"
  [ "${#planted[@]}" -gt 0 ] || fail "no fault in $MBIST_FAULTS"
  [ "$(printf '%s\n' "${columns[@]}" | sort -u | wc -l)" -eq 1 ] \
    || fail "the SRAM models take one stuck bit and value for every faulty macro"
  read -r stuck_bit stuck_value <<< "${columns[0]}"
  plusargs+=(+sram_stuck="$(IFS=,; echo "${paths[*]}")" +sram_stuck_bit="$stuck_bit" +sram_stuck_value="$stuck_value")
  echo "faults planted: ${planted[*]}, bit $stuck_bit stuck at $stuck_value"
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
    timeout "${COMPILE_TIMEOUT:-7200}" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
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
grep -q '^MBIST-GATE \(PASS\|FAIL\): [0-9]* of' "$out/sim.log" || fail "no verdict in $out/sim.log"

if [ "${#planted[@]}" -eq 0 ]; then
  grep -q '^MBIST-GATE PASS' "$out/sim.log" || exit 1
  exit 0
fi

# FAULT VERDICT
grep -q '^MBIST done within' "$out/sim.log" || fail "the faulty run never saw MBIST done"
if grep '^MBIST-GATE FAIL: line' "$out/sim.log" | grep -v ': result: '; then
  fail "the sequence could not be played"
fi
reported=$(sed -n 's/^macro [0-9]* \([^ ]*\) [^ ]*: FAIL.*/\1/p' "$out/sim.log" | sort)
expected=$(printf '%s\n' "${planted[@]}" | sort)
if [ "$reported" != "$expected" ]; then
  echo "reported: $(echo $reported)"
  echo "planted:  $(echo $expected)"
  echo "MBIST-FAULT FAIL: the sequence does not report exactly the planted macros"
  exit 1
fi
echo "MBIST-FAULT PASS: the sequence reports exactly the ${#planted[@]} planted macros"
