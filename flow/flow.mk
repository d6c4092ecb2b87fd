# LAYOUT
# Each stage reads the database of the one before it from build/LEVEL and writes its own, so a
# change to a script reruns that stage and the ones after it (make cpe_lane-place, for example).
# Scripts and settings come in through content stamps (below), so a newer date alone redoes
# nothing.
PNR_THREADS  ?= 8
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB     := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
LANE_VIEWS   := build/cpe_lane/abstract

MACRO_LEFS_cpe_lane := $(SRAM_LEF)
MACRO_LIBS_cpe_lane := $(SRAM_LIB)
MACRO_LEFS_cpe_top  := $(SRAM_LEF) $(LANE_VIEWS)/cpe_lane.lef
MACRO_LIBS_cpe_top  := $(SRAM_LIB) $(LANE_VIEWS)/cpe_lane_ss.lib
FAST_MACRO_LIBS_cpe_top := $(LANE_VIEWS)/cpe_lane_ff.lib

# $(1) level
layout_env = FLOW_DIR=flow PNR_HOOKS=$(PNR_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) BUILD_DIR=build/$(1) \
  ROOT_PERIOD_PS=$(ROOT_PERIOD_PS_$(LAYOUT_GRADE)) \
  THREADS=$(PNR_THREADS) CORNER=SS NETLIST=build/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
  FAST_MACRO_LIBS="$(FAST_MACRO_LIBS_$(1))"

# $(1) level, $(2) stage, $(3) stage input
define layout_stage
	@mkdir -p build/$(1)
	$(call layout_env,$(1)) STAGE_IN=$(3) $(PNR_RUN) flow/$(2).tcl >build/$(1)/$(2).log 2>&1 \
	  || (tail -n 20 build/$(1)/$(2).log; exit 1)
endef

.SECONDEXPANSION:

build/%/floorplan.odb: private THREADS = $(PNR_THREADS)
build/%/floorplan.odb: build/$$*/synth/$$*.v
	$(call layout_stage,$*,floorplan,netlist)

build/%/pdn.odb: private THREADS = $(PNR_THREADS)
build/%/pdn.odb: build/%/floorplan.odb
	$(call layout_stage,$*,pdn,build/$*/floorplan.odb)

build/%/scan.odb: private THREADS = $(PNR_THREADS)
build/%/scan.odb: build/%/pdn.odb
	$(call layout_stage,$*,scan,build/$*/pdn.odb)

build/%/place.odb: private THREADS = $(PNR_THREADS)
build/%/place.odb: build/%/scan.odb
	$(call layout_stage,$*,place,build/$*/scan.odb)

build/cpe_top/floorplan.odb: $(LANE_VIEWS)/cpe_lane.lef $(LANE_VIEWS)/cpe_lane_ss.lib

# BACK END
# Clock tree and routing repair setup and hold at SS and FF together.
SCENE_DEPS = flow/corners.tcl flow/report.tcl

build/%/cts.odb: private THREADS = $(PNR_THREADS)
build/%/cts.odb: build/%/place.odb
	$(call layout_stage,$*,cts,build/$*/place.odb)

build/%/route.odb: private THREADS = $(PNR_THREADS)
build/%/route.odb: build/%/cts.odb
	$(call layout_stage,$*,route,build/$*/cts.odb)

# The ECO stage mends the last pins over their limits on the routed database.
build/%/eco.odb: private THREADS = $(PNR_THREADS)
build/%/eco.odb: build/%/route.odb
	$(call layout_stage,$*,eco,build/$*/route.odb)

# The top's tree hangs below the spine, and its scenes time each lane by the view of their corner.
build/cpe_top/cts.odb: $(LANE_VIEWS)/cpe_lane_ff.lib

# Sign-off reads the routed lane from final/, as DEF with its database beside it.
build/cpe_lane/final/cpe_lane.def: build/cpe_lane/eco.odb
	@mkdir -p $(@D)
	cp build/cpe_lane/eco.def $@
	cp build/cpe_lane/eco.odb $(@D)/cpe_lane.odb

# The SRAMs have no layout of their own and stay empty cells, which sign-off takes as black boxes.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/cpe_lane/final/cpe_lane.gds: build/cpe_lane/final/cpe_lane.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_cpe_lane),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --empty 'fakeregfile_*' --out $@ $< \
	  >build/cpe_lane/gds.log 2>&1 || (tail -n 20 build/cpe_lane/gds.log; exit 1)

# The top's GDS takes in the routed lane's GDS in place of its abstract.
build/cpe_top/final/cpe_top.def: build/cpe_top/eco.odb
	@mkdir -p $(@D)
	cp build/cpe_top/eco.def $@
	cp build/cpe_top/eco.odb $(@D)/cpe_top.odb

build/cpe_top/final/cpe_top.gds: build/cpe_top/final/cpe_top.def build/cpe_lane/final/cpe_lane.gds flow/gds.py
	$(GDS_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_cpe_top),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --empty 'fakeregfile_*' \
	  --block cpe_lane=build/cpe_lane/final/cpe_lane.gds --out $@ $< \
	  >build/cpe_top/gds.log 2>&1 || (tail -n 20 build/cpe_top/gds.log; exit 1)

# LANE VIEWS
# Views come from the routed lane. Each corner's timing view is written in a session of its own,
# from a copy of the SDC without its driving cells, which would otherwise be counted into every
# arc.
# The pin-arrival budget that the SDC sources goes beside the copy, and each corner's view takes
# the budget of its corner's role.
$(LANE_VIEWS)/cpe_lane.view.sdc: constraints/cpe_lane.func.sdc constraints/cpe_lane.pins.tcl $(GRADE_SOURCES)
	@mkdir -p $(LANE_VIEWS)
	cp constraints/cpe_lane.pins.tcl constraints/grade.tcl $(LANE_VIEWS)/
	grep -v set_driving_cell $< >$@

$(LANE_VIEWS)/cpe_lane_%.lib: private THREADS = $(PNR_THREADS)
$(LANE_VIEWS)/cpe_lane_%.lib: build/cpe_lane/eco.odb $(LANE_VIEWS)/cpe_lane.view.sdc flow/abstract.tcl
	$(call layout_env,cpe_lane) CORNER=$(call upper,$*) SDC=$(LANE_VIEWS)/cpe_lane.view.sdc \
	  SIGNOFF_ROLE=$(call role,$*) VIEW=timing VIEW_DIR=$(LANE_VIEWS) STAGE_IN=build/cpe_lane/eco.odb \
	  $(PNR_RUN) flow/abstract.tcl >$(LANE_VIEWS)/$*.log 2>&1 \
	  || (tail -n 20 $(LANE_VIEWS)/$*.log; exit 1)

$(LANE_VIEWS)/cpe_lane.lef: private THREADS = $(PNR_THREADS)
$(LANE_VIEWS)/cpe_lane.lef: build/cpe_lane/eco.odb $(LANE_VIEWS)/cpe_lane.view.sdc flow/abstract.tcl
	$(call layout_env,cpe_lane) SDC=$(LANE_VIEWS)/cpe_lane.view.sdc \
	  VIEW=lef VIEW_DIR=$(LANE_VIEWS) STAGE_IN=build/cpe_lane/eco.odb \
	  $(PNR_RUN) flow/abstract.tcl >$(LANE_VIEWS)/lef.log 2>&1 \
	  || (tail -n 20 $(LANE_VIEWS)/lef.log; exit 1)

upper = $(shell echo $(1) | tr a-z A-Z)
role = $(if $(filter ss,$(1)),slow,$(if $(filter ff,$(1)),fast,typical))
lane-views: $(LANE_VIEWS)/cpe_lane.lef $(foreach corner,ss tt ff,$(LANE_VIEWS)/cpe_lane_$(corner).lib)

# PICTURES AND CHECKS
# The top's picture shows its north-east corner, where cells are still large enough to be drawn.
PICTURE_WIDTH_cpe_lane := 420
PICTURE_WIDTH_cpe_top  := 330
PICTURE_WINDOW_cpe_top := 60 110

build/%/place.png: build/%/place.odb flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=build/$*/place.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$*) PICTURE_WINDOW="$(PICTURE_WINDOW_$*)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl >build/$*/picture.log 2>&1

build/cpe_lane/route.png: build/cpe_lane/route.odb flow/route_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_cpe_lane)" PICTURE_DEF=build/cpe_lane/route.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_cpe_lane) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/route_picture.tcl \
	  >build/cpe_lane/route_picture.log 2>&1

# The top's routed picture shows the spine's clock layers beside lane 0 and the north strip.
ROUTE_PICTURE_WINDOW_cpe_top := 50 120
ROUTE_PICTURE_LAYERS_cpe_top := M6 M7

# The whole top, for the README: lanes, SRAMs and cells, with the spine's M7 trunks.
build/cpe_top/whole.png: build/cpe_top/final/cpe_top.def flow/route_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_cpe_top)" PICTURE_DEF=$< \
	  PICTURE_PNG=$@ PICTURE_WIDTH=240 PICTURE_LAYERS="M7" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/route_picture.tcl \
	  >build/cpe_top/whole_picture.log 2>&1

build/cpe_top/route.png: build/cpe_top/route.odb flow/route_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_cpe_top)" PICTURE_DEF=build/cpe_top/route.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH_cpe_top) \
	  PICTURE_WINDOW="$(ROUTE_PICTURE_WINDOW_cpe_top)" PICTURE_LAYERS="$(ROUTE_PICTURE_LAYERS_cpe_top)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/route_picture.tcl \
	  >build/cpe_top/route_picture.log 2>&1

check-floorplan-%: build/%/place.odb scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings/$*.tcl \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(foreach lef,$(MACRO_LEFS_$*),--lef $(lef)) build/$*/place.def

LAYOUT_STAGES := floorplan pdn scan place
$(foreach level,cpe_lane cpe_top,$(foreach stage,$(LAYOUT_STAGES),\
  $(eval $(level)-$(stage): build/$(level)/$(stage).odb)))
$(foreach level,cpe_lane cpe_top,$(eval $(level)-picture: build/$(level)/place.png))
cpe_lane-cts: build/cpe_lane/cts.odb
cpe_lane-route: build/cpe_lane/route.odb
cpe_lane-eco: build/cpe_lane/eco.odb
cpe_lane-gds: build/cpe_lane/final/cpe_lane.gds
cpe_lane-views: lane-views
cpe_lane-route-picture: build/cpe_lane/route.png
cpe_top-cts: build/cpe_top/cts.odb
cpe_top-route: build/cpe_top/route.odb
cpe_top-eco: build/cpe_top/eco.odb
cpe_top-gds: build/cpe_top/final/cpe_top.gds
cpe_top-route-picture: build/cpe_top/route.png
cpe_top-whole-picture: build/cpe_top/whole.png

.PHONY: lane-views $(foreach level,cpe_lane cpe_top,$(addprefix $(level)-,$(LAYOUT_STAGES) picture))
.PHONY: $(addprefix cpe_lane-,cts route eco gds views route-picture)
.PHONY: $(addprefix cpe_top-,cts route eco gds route-picture)
.PRECIOUS: build/%/floorplan.odb build/%/pdn.odb build/%/scan.odb build/%/place.odb
.PRECIOUS: build/%/cts.odb build/%/route.odb build/%/eco.odb

# CONTENT STAMPS
# Each stage also depends on the stamp of its scripts and settings, which is rewritten only when
# their content changes (the stamp rule is in the Makefile).
# $(1) level, $(2) stage
stage_sources = flow/$(2).tcl flow/load.tcl flow/settings/$(1).tcl $(wildcard $(PNR_HOOKS)/*.tcl) \
  $(if $(filter floorplan,$(2)),constraints/$(1).func.sdc $(wildcard constraints/$(1).pins.tcl) $(GRADE_SOURCES)) \
  $(if $(filter cts route eco,$(2)),$(SCENE_DEPS) $(wildcard constraints/$(1).shift.sdc)) \
  $(if $(filter cts,$(2)),flow/balance.tcl) \
  $(if $(filter scan place,$(2)),flow/macro_exit.tcl) \
  $(if $(filter place,$(2)),flow/spares.tcl) \
  $(if $(filter cpe_top-cts,$(1)-$(2)),flow/spine.tcl)

$(foreach level,$(LEVELS),$(foreach stage,$(LAYOUT_STAGES) cts route eco,\
  $(eval STAMP_INPUTS_$(level)-$(stage) := $(call stage_sources,$(level),$(stage)))\
  $(eval build/$(level)/$(stage).odb: $(STAMPS)/$(level)-$(stage).stamp)))

# CI: GLOBAL PLACEMENT AND ITS GATE
# CI stops the place stage after global placement (PLACE_STOP=global), which writes
# global_place.odb and .def beside the full stage's results. The gate's session reads that
# layout and the SDC again and writes its reports to build/LEVEL/gate.
build/%/global_place.odb build/%/global_place.def: private THREADS = $(PNR_THREADS)
build/%/global_place.odb build/%/global_place.def: build/%/scan.odb $(STAMPS)/%-place.stamp
	$(call layout_env,$*) STAGE_IN=build/$*/scan.odb PLACE_STOP=global $(PNR_RUN) flow/place.tcl \
	  >build/$*/global_place.log 2>&1 || (tail -n 20 build/$*/global_place.log; exit 1)
	@test -s build/$*/global_place.def || (echo "no build/$*/global_place.def written"; exit 1)

$(foreach level,$(LEVELS),$(eval STAMP_INPUTS_$(level)-gate := scripts/ci_gate.tcl \
  flow/load.tcl flow/settings/$(level).tcl constraints/$(level).func.sdc \
  constraints/$(level).shift.sdc $(GRADE_SOURCES)))

build/%/gate/summary.txt: private THREADS = $(PNR_THREADS)
build/%/gate/summary.txt: build/%/global_place.odb $(STAMPS)/%-gate.stamp
	@rm -rf build/$*/gate
	$(call layout_env,$*) STAGE_IN=build/$*/global_place.odb GATE_DIR=build/$*/gate \
	  GATE_EXTRA_SDC=constraints/$*.shift.sdc $(PNR_RUN) scripts/ci_gate.tcl \
	  >build/$*/gate.log 2>&1 || (tail -n 20 build/$*/gate.log; exit 1)

$(foreach level,$(LEVELS),$(eval $(level)-global: build/$(level)/global_place.odb))
.PHONY: $(addsuffix -global,$(LEVELS))

gate-%: build/%/gate/summary.txt
	$(PYTHON) scripts/ci_gate.py --reports build/$*/gate --log build/$*/gate.log \
	  --unmatched '$(SDC_UNMATCHED)'

# Cells stand in the SRAMs' halos after global placement until detailed placement moves them
# out, so that item of the floorplan check is listed as open on this layout and printed.
GLOBAL_LISTED_cpe_lane := halo

check-global-%: build/%/global_place.def
	$(PYTHON) scripts/check_floorplan.py --stage global --settings flow/settings/$*.tcl \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_$*)) $< >build/$*/check_global.txt || true
	$(PYTHON) scripts/listed_misses.py build/$*/check_global.txt \
	  $(addprefix --listed ,$(GLOBAL_LISTED_$*))

.PRECIOUS: build/%/global_place.odb build/%/global_place.def build/%/gate/summary.txt

# TRIAL OF A METAL-ONLY CHANGE
# Release 1.3's saturating slip counts made on a copy of the routed top with its spares only.
# The copy stays in build/trial and is never handed off.
build/trial/cpe_top.odb: private THREADS = $(PNR_THREADS)
build/trial/cpe_top.odb: build/cpe_top/final/cpe_top.def flow/trial.tcl
	@mkdir -p build/trial
	$(call layout_env,cpe_top) BUILD_DIR=build/trial STAGE_IN=build/cpe_top/final/cpe_top.odb \
	  $(PNR_RUN) flow/trial.tcl >build/trial/trial.log 2>&1 || (tail -n 20 build/trial/trial.log; exit 1)

build/trial/cpe_top.gds: build/trial/cpe_top.odb build/cpe_lane/final/cpe_lane.gds flow/gds.py
	$(GDS_PYTHON) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_cpe_top),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --empty 'fakeregfile_*' \
	  --block cpe_lane=build/cpe_lane/final/cpe_lane.gds --out $@ build/trial/cpe_top.def \
	  >build/trial/gds.log 2>&1 || (tail -n 20 build/trial/gds.log; exit 1)

.PHONY: trial
trial: build/trial/cpe_top.gds
