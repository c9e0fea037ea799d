PROJECT := $(CURDIR)
export NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# Stage commands are hashed as written, so the thread count is escaped for
# the stage's own shell to expand, and a run with other cores rebuilds nothing.
OPENROAD = openroad -threads \$$NUM_CORES -exit -no_init
STAGE = flow/stage.sh

COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
STREAM_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/stream/*.sv))
TOP_RTL ?= $(STREAM_RTL) $(sort $(wildcard rtl/top/*.sv))

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = make -C $(FLOW_HOME) PROJECT_ROOT=$(PROJECT) NUM_CORES=\$$NUM_CORES \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
STREAM_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/orfs/redm_stream.mk \
  WORK_HOME=$(PROJECT)/build/redm_stream/orfs STREAM_RTL='$(abspath $(STREAM_RTL))'
STREAM_RESULTS = build/redm_stream/orfs/results/asap7/redm_stream/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/orfs/zircon_redm.mk \
  WORK_HOME=$(PROJECT)/build/zircon_redm/orfs TOP_RTL='$(abspath $(TOP_RTL))'
TOP_RESULTS = build/zircon_redm/orfs/results/asap7/zircon_redm/base

.PHONY: stream stream-synth stream-scan stream-floorplan stream-pdn stream-place \
  stream-image stream-abstract top top-synth top-scan top-floorplan top-bumps top-pdn \
  top-place top-image check-floorplan ci-flow early ci ci-model ci-function-stream \
  ci-function-top ci-reset clean-flow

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

top-bumps: top-floorplan
	@$(STAGE) build/zircon_redm/bumps "openroad -python -exit flow/zircon_redm/bumps.py" \
	  build/zircon_redm/floorplan.odb flow/zircon_redm/bumps.py

top-pdn: top-bumps
	@$(STAGE) build/zircon_redm/pdn "$(OPENROAD) flow/zircon_redm/pdn.tcl" \
	  build/zircon_redm/floorplan.odb build/zircon_redm/zircon_redm.bumps flow/zircon_redm/pdn.tcl

top-place: top-pdn
	@$(STAGE) build/zircon_redm/place "$(OPENROAD) flow/zircon_redm/place.tcl" \
	  build/zircon_redm/pdn.odb build/redm_stream/redm_stream_SS.lib flow/zircon_redm/place.tcl \
	  flow/common.tcl flow/zircon_redm.sdc

top-image: top-place
	@$(STAGE) build/zircon_redm/image \
	  "LAYOUT_DB=build/zircon_redm/place.odb LAYOUT_DEF=build/zircon_redm/place.def $(OPENROAD) flow/write_def.tcl && klayout -zz -rd def=build/zircon_redm/place.def -rd image=build/zircon_redm/place.png -rd blocks=build/redm_stream/redm_stream.lef -r flow/layout_image.py" \
	  build/zircon_redm/place.odb build/redm_stream/redm_stream.lef flow/write_def.tcl flow/layout_image.py

# CHECKS
check-floorplan: stream-place
	openroad -python -exit flow/check_floorplan.py

# The partition through placement, held to its constraints, macros and supplies.
ci-flow: stream-place
	CHECK_DB=build/redm_stream/global_place.odb CHECK_SDC=flow/redm_stream.sdc CHECK_GLOBAL=1 \
	  openroad -threads $$NUM_CORES -exit -no_init flow/check_place.tcl
	CHECK_DB=build/redm_stream/place.odb CHECK_SDC=flow/redm_stream.sdc \
	  openroad -threads $$NUM_CORES -exit -no_init flow/check_place.tcl
	openroad -python -exit flow/check_floorplan.py

# Constraints and taps of both levels on their placed databases. Both run,
# and the target fails if either fails.
early: stream-place top-place
	@status=0; \
	signoff run signoff/redm_stream.toml --early build/redm_stream/place.odb \
	  --out build/signoff/redm_stream.early || status=1; \
	signoff run signoff/zircon_redm.toml --early build/zircon_redm/place.odb \
	  --out build/signoff/zircon_redm.early || status=1; \
	exit $$status

# CI
# The steps run in this order, and the first failure stops the target. With
# make -k the later steps still run, and the target still fails.
.NOTPARALLEL: ci
ci: ci-model ci-function-stream ci-function-top ci-flow early check-floorplan ci-reset
	@echo "ci: every step passed"

ci-model:
	python3 -m pytest model/tests -q

ci-function-stream:
	signoff run signoff/redm_stream.toml --only lock,design,bench,mutants -j $$NUM_CORES \
	  --out build/signoff/redm_stream.function

ci-function-top:
	signoff run signoff/zircon_redm.toml --only lock,design,bench,mutants -j $$NUM_CORES \
	  --out build/signoff/zircon_redm.function

ci-reset:
	bash tests/run_reset_x.sh

clean-flow:
	rm -rf build/redm_stream build/zircon_redm
