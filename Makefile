PROJECT := $(CURDIR)
export NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# The thread count stays out of the stage hashes, as the shell expands it.
OPENROAD = openroad -threads $$NUM_CORES -exit -no_init
STAGE = flow/stage.sh

COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
STREAM_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/stream/*.sv))
TOP_RTL ?= $(STREAM_RTL) $(sort $(wildcard rtl/top/*.sv))

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = make -C $(FLOW_HOME) PROJECT_ROOT=$(PROJECT) NUM_CORES=$$NUM_CORES \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
STREAM_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/orfs/redm_stream.mk \
  WORK_HOME=$(PROJECT)/build/redm_stream/orfs STREAM_RTL='$(abspath $(STREAM_RTL))'
STREAM_RESULTS = build/redm_stream/orfs/results/asap7/redm_stream/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/orfs/zircon_redm.mk \
  WORK_HOME=$(PROJECT)/build/zircon_redm/orfs TOP_RTL='$(abspath $(TOP_RTL))'
TOP_RESULTS = build/zircon_redm/orfs/results/asap7/zircon_redm/base

.PHONY: stream stream-synth stream-scan stream-floorplan stream-pdn stream-place \
  stream-image stream-abstract top top-synth top-scan top-floorplan top-image \
  check-floorplan ci-flow clean-flow

# PARTITION
stream: stream-image

stream-synth:
	@$(STAGE) build/redm_stream/synth \
	  "$(STREAM_ORFS) clean_synth synth && cp $(STREAM_RESULTS)/1_synth.odb build/redm_stream/synth.odb && cp $(STREAM_RESULTS)/1_2_yosys.v build/redm_stream/synth.v" \
	  $(STREAM_RTL) flow/orfs/redm_stream.mk flow/redm_stream.sdc

stream-scan: stream-synth
	@$(STAGE) build/redm_stream/scan "LEVEL=redm_stream $(OPENROAD) flow/scan.tcl" \
	  build/redm_stream/synth.odb flow/scan.tcl

stream-floorplan: stream-scan
	@$(STAGE) build/redm_stream/floorplan "$(OPENROAD) flow/redm_stream/floorplan.tcl" \
	  build/redm_stream/scan.odb flow/redm_stream/floorplan.tcl flow/common.tcl

stream-pdn: stream-floorplan
	@$(STAGE) build/redm_stream/pdn "$(OPENROAD) flow/redm_stream/pdn.tcl" \
	  build/redm_stream/floorplan.odb flow/redm_stream/pdn.tcl

stream-place: stream-pdn
	@$(STAGE) build/redm_stream/place "$(OPENROAD) flow/redm_stream/place.tcl" \
	  build/redm_stream/pdn.odb flow/redm_stream/place.tcl flow/common.tcl flow/redm_stream.sdc

stream-image: stream-place
	@$(STAGE) build/redm_stream/image \
	  "LAYOUT_DB=build/redm_stream/place.odb LAYOUT_DEF=build/redm_stream/place.def $(OPENROAD) flow/write_def.tcl && klayout -zz -rd def=build/redm_stream/place.def -rd image=build/redm_stream/place.png -r flow/layout_image.py" \
	  build/redm_stream/place.odb flow/write_def.tcl flow/layout_image.py

stream-abstract: stream-place
	@$(STAGE) build/redm_stream/abstract \
	  "for corner in SS TT FF; do ABSTRACT_CORNER=\$$corner $(OPENROAD) flow/redm_stream/abstract.tcl || exit 1; done" \
	  build/redm_stream/place.odb flow/redm_stream/abstract.tcl flow/common.tcl flow/redm_stream.sdc

# TOP
top: top-image

top-synth: stream-abstract
	@$(STAGE) build/zircon_redm/synth \
	  "$(TOP_ORFS) clean_synth synth && cp $(TOP_RESULTS)/1_synth.odb build/zircon_redm/synth.odb && cp $(TOP_RESULTS)/1_2_yosys.v build/zircon_redm/synth.v" \
	  $(TOP_RTL) flow/orfs/zircon_redm.mk flow/zircon_redm.sdc build/redm_stream/redm_stream.lef

top-scan: top-synth
	@$(STAGE) build/zircon_redm/scan "LEVEL=zircon_redm $(OPENROAD) flow/scan.tcl" \
	  build/zircon_redm/synth.odb flow/scan.tcl

top-floorplan: top-scan
	@$(STAGE) build/zircon_redm/floorplan "$(OPENROAD) flow/zircon_redm/floorplan.tcl" \
	  build/zircon_redm/scan.odb flow/zircon_redm/floorplan.tcl flow/common.tcl

top-image: top-floorplan
	@$(STAGE) build/zircon_redm/image \
	  "LAYOUT_DB=build/zircon_redm/floorplan.odb LAYOUT_DEF=build/zircon_redm/floorplan.def $(OPENROAD) flow/write_def.tcl && klayout -zz -rd def=build/zircon_redm/floorplan.def -rd image=build/zircon_redm/floorplan.png -rd blocks=build/redm_stream/redm_stream.lef -r flow/layout_image.py" \
	  build/zircon_redm/floorplan.odb build/redm_stream/redm_stream.lef flow/write_def.tcl flow/layout_image.py

# CHECKS
check-floorplan: stream-place
	openroad -python -exit flow/check_floorplan.py

# The partition through placement, held to its constraints, macros and supplies.
ci-flow: stream-place
	CHECK_DB=build/redm_stream/global_place.odb CHECK_SDC=flow/redm_stream.sdc CHECK_GLOBAL=1 \
	  $(OPENROAD) flow/check_place.tcl
	CHECK_DB=build/redm_stream/place.odb CHECK_SDC=flow/redm_stream.sdc \
	  $(OPENROAD) flow/check_place.tcl
	openroad -python -exit flow/check_floorplan.py

clean-flow:
	rm -rf build/redm_stream build/zircon_redm
