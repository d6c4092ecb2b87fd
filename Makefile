# Concertina-CPE

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := cpe_lane cpe_top
STAMPS  := build/stamps

-include constraints/grades.mk
-include tools/tools.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk

.PHONY: test cases model-test function early clean-ci handoff FORCE

# The own checks and the hand-off take the grade that GRADE names.
GRADE ?= $(LAYOUT_GRADE)
export ROOT_PERIOD_PS := $(ROOT_PERIOD_PS_$(GRADE))

# REFERENCE MODEL AND VECTORS
cases:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_cases.py --out tests/cases

# The 1.2 GHz grade's vectors: the same runs at 4.8 root cycles to a fabric cycle
.PHONY: cases-1200
cases-1200:
	$(PYTHON) model/gen_cases.py --root-period-ns 0.833333 --out tests/cases-1200

model-test:
	$(PYTHON) -m pytest -q model tests

# SIGN-OFF FUNCTION GROUP, RTL ONLY
SIGNOFF_JOBS    ?= 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

function: $(addprefix function-,$(LEVELS))

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out build/ci/$*-function \
	  -j $(SIGNOFF_JOBS)

# The faster grade runs the same RTL, so only its design file and its bench, at its own periods
# and on its own vectors, are judged again.
GRADE_FUNCTION_CHECKS := design,bench

function-%-1200:
	$(SIGNOFF) run signoff/$*-1200.toml --only $(GRADE_FUNCTION_CHECKS) \
	  --out build/ci/$*-1200-function -j $(SIGNOFF_JOBS)

# EARLY SIGN-OFF
# The lane is judged on its layout after global placement, and the top on its netlist, in which
# each lane is a black box. Until the lane's views are built the top's run judges no path into
# or out of a lane, as its notes say.
early: $(addprefix early-,$(LEVELS))

early-cpe_lane: build/cpe_lane/global_place.def
	$(SIGNOFF) run signoff/cpe_lane.toml --early $< --out build/ci/cpe_lane-early -j $(SIGNOFF_JOBS)

early-cpe_top: build/cpe_top/synth/cpe_top.v
	$(SIGNOFF) run signoff/cpe_top.toml --early $< --out build/ci/cpe_top-early -j $(SIGNOFF_JOBS)

# CONTENT STAMPS
# Each stamp is remade on every call but rewritten only when the content of its inputs changes,
# so a stage that depends on it is redone for a real change and not for a newer date.
$(STAMPS)/%.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMP_INPUTS_$*)

FORCE:
.PRECIOUS: $(STAMPS)/%.stamp

# $(1) netlist, $(2) top module
define synthesis_stamp
STAMP_INPUTS_$(1)-synth := designs/$(2).json constraints/$(2).func.sdc \
  $(wildcard constraints/$(2).pins.tcl) $(GRADE_SOURCES) tools/synth.tcl $(RTL)
build/$(2)/synth/$(1).v: $(STAMPS)/$(1)-synth.stamp
endef

$(eval $(call synthesis_stamp,cpe_lane,cpe_lane))
$(eval $(call synthesis_stamp,cpe_top,cpe_top))
$(eval $(call synthesis_stamp,cpe_top_flat,cpe_top))

# CONTINUOUS INTEGRATION
# Every step runs even after one has failed, so that a run shows all that fails, and the time of
# each step is kept in build/ci/times.txt.
CI_STEPS := model-test function-cpe_lane function-cpe_top function-cpe_lane-1200 function-cpe_top-1200 \
  synth-cpe_lane cpe_lane-global \
  gate-cpe_lane equiv-cpe_lane early-cpe_lane synth-cpe_top early-cpe_top check-global-cpe_lane \
  rules-signoff
CI_TIMES := build/ci/times.txt

test:
	@mkdir -p build/ci
	@rm -f $(CI_TIMES)
	@failed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "$$step $$(( $$(date +%s) - start )) s" >>$(CI_TIMES); \
	done; \
	echo "=== step times"; \
	cat $(CI_TIMES); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; fi; \
	echo "test: $$(( $(words $(CI_STEPS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# The release call and the hand-off run nowhere in CI, so a dry run shows at least that make
# finds a rule for every file they need.
.PHONY: rules-signoff
rules-signoff:
	@mkdir -p build/ci
	$(MAKE) --no-print-directory -n signoff handoff >build/ci/rules-signoff.txt 2>&1 \
	  || (grep -i "no rule\|error" build/ci/rules-signoff.txt; exit 1)

clean-ci:
	rm -rf build/ci

# WHOLE SIGN-OFF
# Rebuilds both levels to GDS from the sources, then runs the sign-off command on the lane and
# the top, one whole run at a time, and our own checks. Its failures are the next work; it does
# not run in CI.
SIGNOFF_RUN_JOBS ?= 8

# One configuration for each level and grade: cpe_lane and cpe_top at 1.125 GHz with the locked
# limits, cpe_lane-1200 and cpe_top-1200 at 1.2 GHz.
SIGNOFF_CONFIGS := $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),\
  $(if $(filter 1125,$(grade)),$(level),$(level)-$(grade))))

.PHONY: signoff signoff-build $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff-build: cpe_lane-gds lane-views cpe_top-gds

# A release run gives SIGNOFF_ARGS=--record, so that its figures become the record that later
# runs are held to.
SIGNOFF_ARGS ?=
$(filter signoff-cpe_lane%,$(addprefix signoff-,$(SIGNOFF_CONFIGS))): cpe_lane-gds lane-views
$(filter signoff-cpe_top%,$(addprefix signoff-,$(SIGNOFF_CONFIGS))): cpe_top-gds

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$* -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS)

# The trial of a metal-only change is judged by the frozen check alone, against the routed top
# with its base layers kept.
.PHONY: signoff-trial
signoff-trial: trial
	$(SIGNOFF) run signoff/cpe_top-trial.toml --only frozen --out build/signoff/trial -j $(SIGNOFF_RUN_JOBS)

signoff: signoff-build
	@failed=""; \
	for step in $(addprefix signoff-,$(SIGNOFF_CONFIGS)) checks; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
