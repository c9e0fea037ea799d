#!/bin/sh
set -e
out=build/handoff
rm -rf $out
mkdir -p $out

# LAYOUT AND ABSTRACTS
cp build/zircon_redm/final.gds $out/zircon_redm.gds
cp build/redm_stream/final.gds $out/redm_stream.gds
cp build/redm_stream/redm_stream.lef $out/redm_stream.lef

# TIMING MODELS OF THE PARTITION
for corner in SS TT FF; do
  cp build/redm_stream/redm_stream_$corner.lib $out/redm_stream_$(echo $corner | tr A-Z a-z).lib
done

# NETLISTS AND PARASITICS
cp build/zircon_redm/final.v $out/zircon_redm.v
cp build/redm_stream/final.v $out/redm_stream.v
cp build/zircon_redm/final.spef $out/zircon_redm.spef
cp build/redm_stream/final.spef $out/redm_stream.spef

# CONSTRAINTS, ONE FILE FOR EACH MODE
for mode in func shift capture mbist tap; do
  SIGNOFF_MODE=$mode HANDOFF_DIR=$out openroad -threads 4 -exit -no_init flow/zircon_redm/mode_sdc.tcl
  test -s $out/zircon_redm_$mode.sdc
done

# PINS AND BUMPS
PINORDER_DB=build/zircon_redm/final.odb PINORDER_FILE=$out/zircon_redm.pinorder \
  openroad -threads 4 -exit -no_init flow/zircon_redm/pinorder.tcl
cp build/zircon_redm/zircon_redm.bumps $out/zircon_redm.bumps
ls -l $out
