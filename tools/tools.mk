# TOOLS
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
PYTHON  ?= python3
THREADS ?= 4

PNR_RUN  ?= $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_HOOKS ?= tools/hooks
SIMULATE ?= $(SIM) sim
VERILATE ?= $(SIM) verilate

# LIBRARIES
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLOW_LIBS    := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*)))
MACRO_LIBS   ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

RTL := $(wildcard rtl/*.sv)

# SYNTHESIS
# $(1) netlist, $(2) top module, $(3) words for the script
define synthesis
synth-$(1): build/$(2)/synth/$(1).v

# The sources come in through the content stamp that the top-level Makefile adds, so a
# newer date alone does not redo synthesis.
build/$(2)/synth/$(1).v:
	@mkdir -p $$(@D)
	ROOT_PERIOD_PS=$$(ROOT_PERIOD_PS_$$(LAYOUT_GRADE)) $$(SYNTH) tools/synth.tcl top=$(2) name=$(1) threads=$$(THREADS) $(3) >$$(@D)/$(1).log 2>&1 \
	  || (tail -n 20 $$(@D)/$(1).log; rm -f $$@; exit 1)

cells-$(1): build/$(2)/synth/$(1).v
	$$(PYTHON) scripts/count_cells.py $$(<D)/$(1).cells.txt
endef

$(eval $(call synthesis,cpe_lane,cpe_lane,))
$(eval $(call synthesis,cpe_top,cpe_top,blackbox=cpe_lane))
$(eval $(call synthesis,cpe_top_flat,cpe_top,))

.PHONY: synth synth-cpe_lane synth-cpe_top synth-cpe_top_flat cells-cpe_lane cells-cpe_top cells-cpe_top_flat
synth: synth-cpe_lane synth-cpe_top

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# level's real build folder and reads the netlists one folder below.
EQUIV_WALL  ?= 3600
comma       := ,
EQUIV_LIBS   = $(subst $() ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))

# $(1) netlist, $(2) top module, $(3) clock inputs
define equivalence
equiv-$(1): build/$(2)/synth/$(1).v tools/equiv.yaml.in
	@mkdir -p build/$(2)/equiv
	sed -e 's|@NAME@|$(1)|g' -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$$(EQUIV_LIBS)|" \
	    -e "s|@CLOCKS@|$(3)|" -e 's|@THREADS@|$$(THREADS)|' -e 's|@WALL@|$$(EQUIV_WALL)|' \
	    tools/equiv.yaml.in >build/$(2)/equiv/$(1).yaml
	cd -P build/$(2) && $$(EQUIV) --config equiv/$(1).yaml
endef

$(eval $(call equivalence,cpe_lane,cpe_lane,'clk_root'$(comma) 'clk_half'))
$(eval $(call equivalence,cpe_top,cpe_top,'clk_root'$(comma) 'clk_fabric'))

.PHONY: equiv-cpe_lane equiv-cpe_top

# CI GATE
# The timer only warns where an SDC object or list matches nothing. The gate after global
# placement fails on these lines of its session's log.
SDC_UNMATCHED ?= ^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing|an empty -group)
