PROJECT := $(CURDIR)
export PROJECT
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
# ORFS runs one job at a time: under make -j its synthesis steps race on
# mem.json and the memory dump reads a half-written file.
# The checkout's own path is also left for the stage's shell, so that a
# stage's hash does not change with the folder that holds the checkout.
ORFS = make -j1 -C $(FLOW_HOME) PROJECT_ROOT=\$$PROJECT NUM_CORES=\$$NUM_CORES \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
STREAM_ORFS = $(ORFS) DESIGN_CONFIG=\$$PROJECT/flow/orfs/redm_stream.mk \
  WORK_HOME=\$$PROJECT/build/redm_stream/orfs STREAM_RTL=\"$(addprefix \$$PROJECT/,$(STREAM_RTL))\"
STREAM_RESULTS = build/redm_stream/orfs/results/asap7/redm_stream/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=\$$PROJECT/flow/orfs/zircon_redm.mk \
  WORK_HOME=\$$PROJECT/build/zircon_redm/orfs TOP_RTL=\"$(addprefix \$$PROJECT/,$(TOP_RTL))\"
TOP_RESULTS = build/zircon_redm/orfs/results/asap7/zircon_redm/base

.PHONY: stream stream-synth stream-scan stream-floorplan stream-pdn stream-place \
  stream-image stream-lef stream-abstract top top-synth top-scan top-floorplan top-bumps top-pdn \
  top-global-place top-place top-image check-floorplan ci-flow early ci ci-model ci-function-stream \
  ci-function-top ci-reset clean-flow

# PARTITION
# Every OpenROAD stage of the partition runs on eight threads whatever
# NUM_CORES says, and the count is part of each stage's command and hash.
# Global placement and detailed routing differ with the thread count, and
# the rebuild's route at another count did not repeat the one before it.
STREAM_OPENROAD = openroad -threads 8 -exit -no_init

stream: stream-image

stream-synth:
	@$(STAGE) build/redm_stream/synth \
	  "$(STREAM_ORFS) clean_synth synth && cp $(STREAM_RESULTS)/1_synth.odb build/redm_stream/synth.odb && cp $(STREAM_RESULTS)/1_2_yosys.v build/redm_stream/synth.v" \
	  $(STREAM_RTL) flow/orfs/redm_stream.mk flow/redm_stream.sdc

stream-scan: stream-synth
	@$(STAGE) build/redm_stream/scan "LEVEL=redm_stream $(STREAM_OPENROAD) flow/scan.tcl" \
	  build/redm_stream/synth.odb flow/scan.tcl

stream-floorplan: stream-scan
	@$(STAGE) build/redm_stream/floorplan "$(STREAM_OPENROAD) flow/redm_stream/floorplan.tcl" \
	  build/redm_stream/scan.odb flow/redm_stream/floorplan.tcl flow/common.tcl

stream-pdn: stream-floorplan
	@$(STAGE) build/redm_stream/pdn "$(STREAM_OPENROAD) flow/redm_stream/pdn.tcl" \
	  build/redm_stream/floorplan.odb flow/redm_stream/pdn.tcl

stream-place: stream-pdn
	@$(STAGE) build/redm_stream/place "$(STREAM_OPENROAD) flow/redm_stream/place.tcl" \
	  build/redm_stream/pdn.odb flow/redm_stream/place.tcl flow/common.tcl flow/redm_stream.sdc

.PHONY: stream-stitch top-stitch
stream-stitch: stream-place
	@$(STAGE) build/redm_stream/stitch "LEVEL=redm_stream $(STREAM_OPENROAD) flow/scan_stitch.tcl" \
	  build/redm_stream/place.odb flow/scan_stitch.tcl flow/common.tcl flow/redm_stream.sdc

# PARTITION, CLOCK TREE TO HAND-OFF
.PHONY: stream-cts stream-route stream-eco stream-final
STREAM_CLOCK_REPORT = for corner in SS TT FF; do CLOCK_DB=build/redm_stream/\$$stage.odb \
  CLOCK_SDC=flow/redm_stream.sdc CLOCK_CORNER=\$$corner CLOCK_REPORT=build/redm_stream/clock_\$${stage}_\$$corner.rpt \
  $(STREAM_OPENROAD) flow/clock_report.tcl || exit 1; done

stream-cts: stream-stitch
	@$(STAGE) build/redm_stream/cts \
	  "$(STREAM_OPENROAD) flow/redm_stream/cts.tcl && stage=cts && $(STREAM_CLOCK_REPORT)" \
	  build/redm_stream/stitch.odb flow/redm_stream/cts.tcl flow/redm_stream/corners.tcl \
	  flow/clock_report.tcl flow/common.tcl flow/redm_stream.sdc

stream-route: stream-cts
	@$(STAGE) build/redm_stream/route "$(STREAM_OPENROAD) flow/redm_stream/route.tcl" \
	  build/redm_stream/cts.odb flow/redm_stream/route.tcl flow/redm_stream/corners.tcl \
	  flow/common.tcl flow/redm_stream.sdc

# Slew and hold repair on the extracted route, then a route of the changed
# nets alone. Each step writes its own database.
stream-eco: stream-route
	@$(STAGE) build/redm_stream/eco \
	  "LEVEL=redm_stream ECO_STEP=repair $(STREAM_OPENROAD) flow/eco.tcl && LEVEL=redm_stream ECO_STEP=route $(STREAM_OPENROAD) flow/eco.tcl" \
	  build/redm_stream/route.odb build/redm_stream/route_drc.rpt flow/eco.tcl flow/redm_stream/corners.tcl \
	  flow/common.tcl flow/redm_stream.sdc

# The GDS takes the platform's layer map from a run-time copy of its KLayout
# technology, whose LEF paths count from the DEF's folder. The SRAMs have no
# layout of their own and stay empty cells.
STREAM_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef
STREAM_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

# The final stage reads the ECO's database: the route with its slew and hold
# misses repaired.
stream-final: stream-eco
	@$(STAGE) build/redm_stream/final \
	  "$(STREAM_OPENROAD) flow/redm_stream/final.tcl && stage=final && CLOCK_SPEF=build/redm_stream/final.spef && export CLOCK_SPEF && $(STREAM_CLOCK_REPORT) && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output build/redm_stream/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir build/redm_stream && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=redm_stream -rd in_def=build/redm_stream/final.def -rd in_files='$(STREAM_GDS)' -rd seal_file= -rd out_file=build/redm_stream/final.gds -rd tech_file=build/redm_stream/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && klayout -zz -rd def=build/redm_stream/final.def -rd image=build/redm_stream/final.png -r flow/layout_image.py" \
	  build/redm_stream/eco.odb flow/redm_stream/final.tcl flow/redm_stream/corners.tcl \
	  flow/clock_report.tcl flow/common.tcl flow/redm_stream.sdc flow/layout_image.py

stream-image: stream-place
	@$(STAGE) build/redm_stream/image \
	  "LAYOUT_DB=build/redm_stream/place.odb LAYOUT_DEF=build/redm_stream/place.def $(STREAM_OPENROAD) flow/write_def.tcl && klayout -zz -rd def=build/redm_stream/place.def -rd image=build/redm_stream/place.png -r flow/layout_image.py" \
	  build/redm_stream/place.odb flow/write_def.tcl flow/layout_image.py

stream-lef: stream-place
	@$(STAGE) build/redm_stream/lef "$(STREAM_OPENROAD) flow/redm_stream/lef.tcl" \
	  build/redm_stream/place.odb flow/redm_stream/lef.tcl flow/common.tcl

stream-abstract: stream-final
	@$(STAGE) build/redm_stream/abstract \
	  "for corner in SS TT FF; do ABSTRACT_CORNER=\$$corner $(STREAM_OPENROAD) flow/redm_stream/abstract.tcl || exit 1; done" \
	  build/redm_stream/final.odb build/redm_stream/final.spef flow/redm_stream/abstract.tcl \
	  flow/common.tcl flow/redm_stream.sdc

# TOP
top: top-image

top-synth: stream-lef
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

top-global-place: top-pdn stream-abstract
	@$(STAGE) build/zircon_redm/global_place "$(OPENROAD) flow/zircon_redm/global_place.tcl" \
	  build/zircon_redm/pdn.odb build/redm_stream/redm_stream_SS.lib flow/zircon_redm/global_place.tcl \
	  flow/zircon_redm/prestitch.tcl flow/common.tcl flow/zircon_redm.sdc

top-place: top-global-place
	@$(STAGE) build/zircon_redm/place "$(OPENROAD) flow/zircon_redm/place.tcl" \
	  build/zircon_redm/global_place.odb build/redm_stream/redm_stream_SS.lib flow/zircon_redm/place.tcl \
	  flow/zircon_redm/prestitch.tcl flow/common.tcl flow/zircon_redm.sdc

top-stitch: top-place
	@$(STAGE) build/zircon_redm/stitch "LEVEL=zircon_redm $(OPENROAD) flow/scan_stitch.tcl" \
	  build/zircon_redm/place.odb build/redm_stream/redm_stream_SS.lib flow/scan_stitch.tcl \
	  flow/common.tcl flow/zircon_redm.sdc

top-image: top-place
	@$(STAGE) build/zircon_redm/image \
	  "LAYOUT_DB=build/zircon_redm/place.odb LAYOUT_DEF=build/zircon_redm/place.def $(OPENROAD) flow/write_def.tcl && klayout -zz -rd def=build/zircon_redm/place.def -rd image=build/zircon_redm/place.png -rd blocks=build/redm_stream/redm_stream.lef -r flow/layout_image.py" \
	  build/zircon_redm/place.odb build/redm_stream/redm_stream.lef flow/write_def.tcl flow/layout_image.py

# TOP, CLOCK TREE TO HAND-OFF
# These stages run OpenROAD on four threads whatever NUM_CORES says, so that
# the router's result does not follow the machine.
.PHONY: top-cts top-global-route top-route top-eco top-eco2 top-final handoff
TOP_OPENROAD = openroad -threads 4 -exit -no_init
# The detailed router scales with threads and has the machine to itself.
TOP_ROUTE_OPENROAD = openroad -threads 12 -exit -no_init
ASAP7 = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef build/redm_stream/redm_stream.lef
TOP_GDS = $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds build/redm_stream/final.gds
TOP_VIEWS = build/redm_stream/redm_stream_SS.lib build/redm_stream/redm_stream_TT.lib \
  build/redm_stream/redm_stream_FF.lib

top-cts: top-stitch
	@$(STAGE) build/zircon_redm/cts \
	  "$(TOP_OPENROAD) flow/zircon_redm/cts.tcl && for corner in SS TT FF; do CLOCK_DB=build/zircon_redm/cts.odb CLOCK_CORNER=\$$corner CLOCK_REPORT=build/zircon_redm/clock_\$$corner.rpt $(TOP_OPENROAD) flow/zircon_redm/clock_report.tcl || exit 1; done" \
	  build/zircon_redm/stitch.odb $(TOP_VIEWS) flow/zircon_redm/cts.tcl flow/zircon_redm/clock_report.tcl \
	  flow/zircon_redm/timing.tcl flow/common.tcl flow/zircon_redm.sdc

# The global route runs in a session with the GUI libraries, drawing
# offscreen, because only there does the router's heat map hold data.
top-global-route: top-cts
	@$(STAGE) build/zircon_redm/global_route \
	  "QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 -exit -no_init flow/zircon_redm/global_route.tcl" \
	  build/zircon_redm/cts.odb $(TOP_VIEWS) flow/zircon_redm/global_route.tcl flow/zircon_redm/congestion.py \
	  flow/zircon_redm/timing.tcl flow/common.tcl flow/zircon_redm.sdc

top-route: top-global-route
	@$(STAGE) build/zircon_redm/route "$(TOP_ROUTE_OPENROAD) flow/zircon_redm/route.tcl" \
	  build/zircon_redm/global_route.odb flow/zircon_redm/route.tcl flow/zircon_redm/timing.tcl \
	  flow/common.tcl

# The ECO's route step takes the detailed router's threads.
top-eco: top-route
	@$(STAGE) build/zircon_redm/eco \
	  "LEVEL=zircon_redm ECO_STEP=repair $(TOP_OPENROAD) flow/eco.tcl && LEVEL=zircon_redm ECO_STEP=route $(TOP_ROUTE_OPENROAD) flow/eco.tcl" \
	  build/zircon_redm/route.odb build/zircon_redm/route_drc.rpt $(TOP_VIEWS) flow/eco.tcl \
	  flow/zircon_redm/clock_balance.tcl flow/zircon_redm/timing.tcl flow/common.tcl flow/zircon_redm.sdc

# The top's second ECO round repairs the first round's extracted route: it
# buffers the ports, repairs slew, hold and setup again, and routes the nets
# that cross the front row in a column channel on M7 (flow/zircon_redm/eco_second.tcl).
top-eco2: top-eco
	@$(STAGE) build/zircon_redm/eco2 \
	  "LEVEL=zircon_redm ECO_ROUND=2 ECO_STEP=repair $(TOP_OPENROAD) flow/eco.tcl && LEVEL=zircon_redm ECO_ROUND=2 ECO_STEP=route $(TOP_ROUTE_OPENROAD) flow/eco.tcl" \
	  build/zircon_redm/eco.odb build/zircon_redm/eco_drc.rpt $(TOP_VIEWS) flow/eco.tcl \
	  flow/zircon_redm/eco_second.tcl flow/zircon_redm/clock_balance.tcl flow/zircon_redm/timing.tcl \
	  flow/common.tcl flow/zircon_redm.sdc

# The top's final stage reads the second ECO round's database, as the
# partition's reads its ECO's: each round repairs slew, hold and setup on the
# extracted route and routes the level again.
top-final: top-eco2
	@$(STAGE) build/zircon_redm/final \
	  "$(TOP_OPENROAD) flow/zircon_redm/final.tcl && python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output build/zircon_redm/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir build/zircon_redm && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=zircon_redm -rd in_def=build/zircon_redm/final.def -rd in_files='$(TOP_GDS)' -rd seal_file= -rd out_file=build/zircon_redm/final.gds -rd tech_file=build/zircon_redm/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && klayout -zz -rd def=build/zircon_redm/final.def -rd image=build/zircon_redm/final.png -rd blocks=build/redm_stream/redm_stream.lef -r flow/zircon_redm/route_image.py" \
	  build/zircon_redm/eco2.odb build/zircon_redm/power_sources.toml $(TOP_VIEWS) $(TOP_GDS) $(TOP_LEFS) \
	  flow/zircon_redm/final.tcl flow/zircon_redm/route_image.py flow/zircon_redm/timing.tcl flow/common.tcl \
	  flow/zircon_redm.sdc

handoff: top-final
	@$(STAGE) build/zircon_redm/handoff "sh flow/zircon_redm/handoff.sh" \
	  build/zircon_redm/final.gds build/zircon_redm/final.odb build/zircon_redm/final.v \
	  build/zircon_redm/final.spef build/zircon_redm/zircon_redm.bumps build/redm_stream/final.gds \
	  build/redm_stream/final.v build/redm_stream/final.spef build/redm_stream/redm_stream.lef $(TOP_VIEWS) \
	  flow/zircon_redm/handoff.sh flow/zircon_redm/mode_sdc.tcl flow/zircon_redm/pinorder.tcl \
	  flow/zircon_redm/abstract.tcl flow/zircon_redm/lef.tcl flow/zircon_redm/gds_check.py \
	  flow/liberty_corners.py flow/scan_chains.py flow/mbist_sequence.py flow/zircon_redm/timing.tcl \
	  flow/common.tcl flow/zircon_redm.sdc

# CHECKS
check-floorplan: stream-place
	openroad -python -exit flow/check_floorplan.py

# The partition's metal in its final GDS must lie under the pins and
# obstructions of the abstract that the top's router read. It can run as soon
# as the partition's GDS is written, well before the top's route ends.
.PHONY: check-abstract
check-abstract: stream-final stream-lef
	klayout -zz -r flow/redm_stream/abstract_check.py

# SLVT share, hold buffers, utilization and channels on the final databases,
# flat timing at both corners, and the IR split from both levels' sign-off
# reports. Each runs every level or corner, and fails if any of them fails.
.PHONY: check-targets flat-sta ir-split
check-targets:
	@status=0; \
	for level in redm_stream zircon_redm; do \
	  CHECK_LEVEL=$$level openroad -python -exit flow/check_targets.py || status=1; \
	done; \
	exit $$status

flat-sta:
	@status=0; \
	for corner in SS FF; do \
	  FLAT_CORNER=$$corner sta -threads $$NUM_CORES -no_splash -exit flow/flat_sta.tcl || status=1; \
	done; \
	exit $$status

ir-split:
	python3 flow/ir_split.py

# The partition through placement, held to its constraints, macros and supplies.
ci-flow: stream-place
	CHECK_DB=build/redm_stream/global_place.odb CHECK_SDC=flow/redm_stream.sdc CHECK_GLOBAL=1 \
	  openroad -threads $$NUM_CORES -exit -no_init flow/check_place.tcl
	CHECK_DB=build/redm_stream/place.odb CHECK_SDC=flow/redm_stream.sdc \
	  openroad -threads $$NUM_CORES -exit -no_init flow/check_place.tcl

# Constraints of both levels, with the partition's taps on its placed database
# and the top on its synthesized netlist, which keeps the top's placement out
# of CI. Both run, and the target fails if either fails. The partition is not
# built to its final netlist here, so the top's configuration takes the
# partition's RTL as its model (the variable stream_model), as in CI's
# function checks.
STREAM_RTL_MODEL = rtl/stream/redm_stream.sv
early: stream-place top-synth
	@status=0; \
	signoff run signoff/redm_stream.toml --early build/redm_stream/place.odb -j $$NUM_CORES \
	  --out build/signoff/redm_stream.early || status=1; \
	signoff run signoff/zircon_redm.toml --early build/zircon_redm/synth.v -j $$NUM_CORES \
	  -D stream_model=$(STREAM_RTL_MODEL) --out build/signoff/zircon_redm.early || status=1; \
	exit $$status

# GATE-LEVEL SIMULATION
# These take the netlists as they are and rebuild nothing. TOP_NETLIST and
# STREAM_NETLIST name other netlists than the final ones. The chain map and
# the MBIST sequence are written from the same netlists into the hand-off
# folder, and the simulations play them from there.
.PHONY: gate-scan gate-scan-bad-maps gate-mbist gate-mbist-fault gate-reset gate-reset-fault chain-map \
  mbist-sequence
TOP_NETLIST ?= build/zircon_redm/final.v
STREAM_NETLIST ?= build/redm_stream/final.v
export TOP_NETLIST STREAM_NETLIST
CHAIN_MAP ?= build/handoff/zircon_redm.chains
MBIST_SEQUENCE ?= build/handoff/zircon_redm.mbist

chain-map:
	@mkdir -p $(dir $(CHAIN_MAP)) build/gate
	python3 flow/scan_chains.py --top $(TOP_NETLIST) --partition $(STREAM_NETLIST) \
	  --json build/gate/chains.json --map $(CHAIN_MAP)

mbist-sequence:
	python3 flow/mbist_sequence.py --top $(TOP_NETLIST) --partition $(STREAM_NETLIST) --out $(MBIST_SEQUENCE)

gate-scan: chain-map
	SCAN_MAP=$(CHAIN_MAP) bash tests/run_scan_shift.sh

# A map with two chains swapped and one with a cell renamed must both fail.
gate-scan-bad-maps: chain-map
	SCAN_MAP=$(CHAIN_MAP) bash tests/run_scan_map_faults.sh

gate-mbist: mbist-sequence
	MBIST_SEQUENCE=$(MBIST_SEQUENCE) bash tests/run_mbist_gate.sh

# One grid bank and one queue bank of stream 5 fail, and the sequence must
# report those two macros and no other.
gate-mbist-fault: mbist-sequence
	MBIST_SEQUENCE=$(MBIST_SEQUENCE) MBIST_FAULTS=tests/faults/mbist_two_banks.txt OUT=build/gate/mbist_fault \
	  bash tests/run_mbist_gate.sh

gate-reset:
	bash tests/run_reset_x_gate.sh

# With the clear of the partition's registered reset tied off, the reset check
# must report every partition's reset while the clock is stopped.
gate-reset-fault:
	bash tests/run_reset_x_gate_fault.sh

# SIGN-OFF
# Both levels from a clean checkout to GDS and the hand-off views, then the
# partition's sign-off run, which the top's levels check reads, and then the
# top's run and our own checks side by side, six steps at a time (the top's
# run on four threads, the simulations on one or three). The IR split reads
# both runs' reports and comes last. It takes hours and runs outside CI.
# Every step runs, and the target fails if any of them fails.
.PHONY: signoff signoff-top scan-chains power-sources
SIGNOFF_STEPS = signoff-top power-sources scan-chains entry-crossings check-targets flat-sta gate-scan \
  gate-scan-bad-maps gate-mbist gate-mbist-fault gate-reset gate-reset-fault ci-reset check-abstract
signoff: stream-abstract top-final handoff
	@status=0; \
	signoff run signoff/redm_stream.toml -j 8 || status=1; \
	$(MAKE) -k -j 6 --output-sync=target $(SIGNOFF_STEPS) || status=1; \
	$(MAKE) ir-split || status=1; \
	exit $$status

signoff-top:
	signoff run signoff/zircon_redm.toml -j 4

scan-chains:
	python3 flow/scan_chains.py --top build/zircon_redm/final.v --partition build/redm_stream/final.v \
	  --json build/zircon_redm/chains.json

# Shift timing of the 32 crossings into the partitions through their entry
# lockup latches, flat, at both corners; both corners run, and the target fails
# if either does.
.PHONY: entry-crossings
entry-crossings:
	@status=0; \
	for corner in SS FF; do \
	  ENTRY_CORNER=$$corner sta -threads 1 -no_splash -exit flow/entry_crossings.tcl || status=1; \
	done; \
	exit $$status

# The feed points that sign-off reads are a committed copy of the grid stage's.
power-sources:
	grep -v '^#' signoff/zircon_redm_power.toml | cmp - build/zircon_redm/power_sources.toml

# CI
# Two lanes run side by side, each one step at a time: the function runs of
# both levels, and the model, reset check, flow and early runs. The second
# lane is mostly single-threaded, so it takes a quarter of NUM_CORES and the
# function runs the rest; the partition's stages keep their own eight threads.
# A failure stops both lanes after their current step. With make -k every
# step still runs, and the target still fails.
CI_FLOW_CORES := $(shell cores=$$(( $(NUM_CORES) / 4 )); echo $$(( cores > 0 ? cores : 1 )))
CI_FUNCTION_CORES := $(shell cores=$$(( $(NUM_CORES) - $(CI_FLOW_CORES) )); echo $$(( cores > 0 ? cores : 1 )))

.PHONY: ci-function-lane ci-flow-lane
ci:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function-lane ci-flow-lane
	@echo "ci: every step passed"

.NOTPARALLEL: ci-function-lane ci-flow-lane
ci-function-lane: override export NUM_CORES := $(CI_FUNCTION_CORES)
ci-function-lane: ci-function-stream ci-function-top

ci-flow-lane: override export NUM_CORES := $(CI_FLOW_CORES)
ci-flow-lane: ci-model ci-reset ci-flow check-floorplan early

ci-model:
	python3 -m pytest model/tests -q

ci-function-stream:
	signoff run signoff/redm_stream.toml --only lock,design,bench,mutants,coverage -j $$NUM_CORES \
	  --out build/signoff/redm_stream.function

ci-function-top:
	signoff run signoff/zircon_redm.toml --only lock,design,bench,mutants,coverage -j $$NUM_CORES \
	  -D stream_model=$(STREAM_RTL_MODEL) --out build/signoff/zircon_redm.function

ci-reset:
	bash tests/run_reset_x.sh

clean-flow:
	rm -rf build/redm_stream build/zircon_redm
