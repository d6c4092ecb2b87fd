# HAND-OFF
# The hand-off views are written from the final layout that sign-off leaves. The layout files are
# followed through a content stamp and never named as prerequisites, because their own rules
# would rebuild every stale layout stage behind them.
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_LEVELS  ?= cpe_lane cpe_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

# The top's sessions read the lane's LEF that the top was laid out with.
HANDOFF_INPUTS_cpe_lane := build/cpe_lane/final/cpe_lane.odb build/cpe_lane/final/cpe_lane.gds
HANDOFF_INPUTS_cpe_top  := build/cpe_top/final/cpe_top.odb build/cpe_top/final/cpe_top.gds \
  $(LANE_VIEWS)/cpe_lane.lef

# SESSIONS
# Each session loads one corner. The top's take the lane's hand-off Liberty of that corner in
# place of the lane's abstract.
# $(1) level, $(2) corner
handoff_macro_libs = $(strip $(subst $(LANE_VIEWS)/cpe_lane_ss.lib,\
  $(HANDOFF_DIR)/cpe_lane/cpe_lane_$(2).lib,$(MACRO_LIBS_$(1))))
handoff_deps = $(HANDOFF_WORK)/$(1)/inputs.stamp $(HANDOFF_WORK)/$(1)/$(1).view.sdc flow/handoff.tcl \
  flow/load.tcl flow/settings/$(1).tcl $(filter $(HANDOFF_DIR)/%,$(call handoff_macro_libs,$(1),$(2)))

# $(1) level, $(2) view, $(3) corner, $(4) log
handoff_session = $(call layout_env,$(1)) CORNER=$(call upper,$(3)) \
  MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" SDC=$(HANDOFF_WORK)/$(1)/$(1).view.sdc \
  STAGE_IN=build/$(1)/final/$(1).odb VIEW=$(2) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
  $(PNR_RUN) flow/handoff.tcl >$(HANDOFF_WORK)/$(1)/$(4).log 2>&1 \
  || (tail -n 20 $(HANDOFF_WORK)/$(1)/$(4).log; exit 1)

$(HANDOFF_DIR)/%: private THREADS = $(PNR_THREADS)

# LEVELS
# $(1) level
define handoff_level
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),.$(mode).$(grade).sdc)))

handoff-$(1): $$(HANDOFF_FILES_$(1))

$(HANDOFF_WORK)/$(1)/inputs.stamp: FORCE
	@$(foreach input,$(HANDOFF_INPUTS_$(1)),test -s $(input) || \
	  { echo "handoff: no $(input), which make signoff leaves"; exit 1; };)
	@$(PYTHON) scripts/stamp.py $$@ $(HANDOFF_INPUTS_$(1))

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.odb .gds): $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_WORK)/$(1)/inputs.stamp
	@mkdir -p $$(@D)
	cp build/$(1)/final/$$* $$@

# The sessions take the SDC without its driving cells, which the timing views would otherwise
# count into every arc.
$(HANDOFF_WORK)/$(1)/$(1).view.sdc: constraints/$(1).func.sdc $(wildcard constraints/$(1).pins.tcl) \
  $(GRADE_SOURCES)
	@mkdir -p $$(@D)
	cp $(wildcard constraints/$(1).pins.tcl) constraints/grade.tcl $$(@D)/
	grep -v set_driving_cell $$< >$$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_deps,$(1),ss)
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),lef,ss,lef)

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(call handoff_deps,$(1),ss)
	@mkdir -p $$(@D)
	$$(call handoff_session,$(1),netlist,ss,netlist)

endef

# Each grade's constraints carry its root period at their head.
# $(1) level, $(2) mode, $(3) grade
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(wildcard constraints/$(1).pins.tcl) \
  $(GRADE_SOURCES) scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff_sdc.py $$< --set ROOT_PERIOD_PS=$(ROOT_PERIOD_PS_$(3)) --out $$@
endef

# $(1) level, $(2) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef &: $(call handoff_deps,$(1),$(2))
	@mkdir -p $$(@D)
	SIGNOFF_ROLE=$(call role,$(2)) $$(call handoff_session,$(1),timing,$(2),$(2))
endef

$(foreach level,cpe_lane cpe_top,$(eval $(call handoff_level,$(level))))
$(foreach level,cpe_lane cpe_top,$(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(GRADES),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(grade))))))
$(foreach level,cpe_lane cpe_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_corner,$(level),$(corner)))))

# MANIFEST
SPEF_NOTE := The three SPEF files of a level are extracted with the same rules, the platform's \
  only rules file, each in the session of its corner. They are not identical byte for byte.
TOP_SPEF_NOTE := The top's SPEF holds its own nets, and each lane's parasitics are in the lane's SPEF.

$(HANDOFF_DIR)/manifest.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level))) \
  scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF_DIR) --out $@ --note "$(SPEF_NOTE)" \
	  $(if $(filter cpe_top,$(HANDOFF_LEVELS)),--note "$(TOP_SPEF_NOTE)") $(filter-out %.py,$^)

handoff: $(HANDOFF_DIR)/manifest.txt

.PHONY: handoff-cpe_lane handoff-cpe_top
