# OWN SIGN-OFF CHECKS
# Each check prints one line, CHECK NAME PASS|FAIL FIGURE (limit LIMIT), and fails its target
# on FAIL. Extra words for a script can be given as ARGS_<name>, for a bad input.
PYTHON        ?= python3
CHECK_THREADS ?= 2
CHECK_DIR     := build/checks
CELL_MODELS    = $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODELS     = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: checks checks-test check-reset_sim check-latency check-slvt_share check-floorplan_figures \
        check-scan_shift check-scan_shift-cpe_lane check-scan_shift-cpe_top

checks: check-reset_sim check-latency check-scan_shift check-slvt_share check-floorplan_figures

checks-test:
	$(PYTHON) -m pytest -q $(wildcard tests/test_reset_sim.py tests/test_latency.py \
	  tests/test_scan_shift.py tests/test_slvt_share.py tests/test_floorplan_figures.py)

# RESET
check-reset_sim:
	$(PYTHON) scripts/reset_sim.py --simulate "$(SIMULATE)" --library $(SEQ_MODELS) \
	  --work $(CHECK_DIR)/reset_sim $(ARGS_reset_sim)

# LATENCY
check-latency:
	$(PYTHON) scripts/latency.py --verilate "$(VERILATE)" --library $(SEQ_MODELS) \
	  --jobs $(CHECK_THREADS) --work $(CHECK_DIR)/latency $(ARGS_latency)
