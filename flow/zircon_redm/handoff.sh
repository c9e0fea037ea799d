#!/bin/sh
set -e
top=${HANDOFF_TOP:-build/zircon_redm}
stream=${HANDOFF_STREAM:-build/redm_stream}
out=${HANDOFF_DIR:-build/handoff}
openroad="openroad -threads 3 -exit -no_init"
export TOP_DIR=$top
rm -rf $out
mkdir -p $out

# LAYOUT
cp $top/final.gds $out/zircon_redm.gds
cp $stream/final.gds $out/redm_stream.gds
klayout -zz -rd gds=$out/zircon_redm.gds -rd partition_gds=$out/redm_stream.gds -r flow/zircon_redm/gds_check.py

# ABSTRACTS
# The partition's is the view that the top was placed and routed against.
cp $stream/redm_stream.lef $out/redm_stream.lef
ABSTRACT_LEF=$out/zircon_redm.lef $openroad flow/zircon_redm/lef.tcl
test -s $out/zircon_redm.lef

# TIMING MODELS
# The partition's come from its abstract stage. Each view is written in a
# session of its own corner.
for corner in SS TT FF; do
  lower=$(echo $corner | tr A-Z a-z)
  cp $stream/redm_stream_$corner.lib $out/redm_stream_$lower.lib
  ABSTRACT_CORNER=$corner ABSTRACT_LIB=$out/zircon_redm_$lower.lib $openroad flow/zircon_redm/abstract.tcl
done
python3 flow/liberty_corners.py $out/redm_stream_ss.lib $out/redm_stream_tt.lib $out/redm_stream_ff.lib
python3 flow/liberty_corners.py $out/zircon_redm_ss.lib $out/zircon_redm_tt.lib $out/zircon_redm_ff.lib

# NETLISTS AND PARASITICS
# The kit has one extraction rule set, so the three corners' files hold the
# same extraction.
cp $top/final.v $out/zircon_redm.v
cp $stream/final.v $out/redm_stream.v
for corner in ss tt ff; do
  cp $top/final.spef $out/zircon_redm_$corner.spef
  cp $stream/final.spef $out/redm_stream_$corner.spef
done

# CONSTRAINTS, ONE FILE FOR EACH MODE
for mode in func shift capture mbist tap; do
  SIGNOFF_MODE=$mode HANDOFF_DIR=$out $openroad flow/zircon_redm/mode_sdc.tcl
  test -s $out/zircon_redm_$mode.sdc
done

# PINS AND BUMPS
PINORDER_DB=$top/final.odb PINORDER_FILE=$out/zircon_redm.pinorder $openroad flow/zircon_redm/pinorder.tcl
cp $top/zircon_redm.bumps $out/zircon_redm.bumps

# TEST
python3 flow/scan_chains.py --top $out/zircon_redm.v --partition $out/redm_stream.v --json $top/chains.json \
  --map $out/zircon_redm.chains
python3 flow/mbist_sequence.py --top $out/zircon_redm.v --partition $out/redm_stream.v --out $out/zircon_redm.mbist
ls -l $out
