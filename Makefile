# Concertina-CPE

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := cpe_lane cpe_top
STAMPS  := build/stamps

-include tools/tools.mk
-include flow/flow.mk

.PHONY: test cases model-test function early clean-ci FORCE

# REFERENCE MODEL AND VECTORS
cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) -m pytest -q model tests

# SIGN-OFF FUNCTION GROUP, RTL ONLY
function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/ci/$*-function

# CONTENT STAMPS
# Each stamp is remade on every call but rewritten only when the content of its inputs changes,
# so a stage that depends on it is redone for a real change and not for a newer date.
$(STAMPS)/%.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMP_INPUTS_$*)

FORCE:
.PRECIOUS: $(STAMPS)/%.stamp

# $(1) netlist, $(2) top module
define synthesis_stamp
STAMP_INPUTS_$(1)-synth := designs/$(2).json constraints/$(2).func.sdc tools/synth.tcl $(RTL)
build/$(2)/synth/$(1).v: $(STAMPS)/$(1)-synth.stamp
endef

$(eval $(call synthesis_stamp,cpe_lane,cpe_lane))
$(eval $(call synthesis_stamp,cpe_top,cpe_top))
$(eval $(call synthesis_stamp,cpe_top_flat,cpe_top))

# CONTINUOUS INTEGRATION
test: model-test function
