# Concertina-CPE

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := cpe_lane cpe_top

-include tools/tools.mk
-include flow/flow.mk

.PHONY: test cases model-test function early clean-ci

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

# CONTINUOUS INTEGRATION
test: model-test function
