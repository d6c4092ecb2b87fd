# OWN SIGN-OFF CHECKS
# Each check prints one line, CHECK NAME PASS|FAIL FIGURE (limit LIMIT), and fails its target
# on FAIL. Extra words for a script can be given as ARGS_<name>, for a bad input.
PYTHON        ?= python3
CHECK_THREADS ?= 2
CHECK_DIR     := build/checks
CELL_MODELS    = $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODELS     = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: checks checks-test check-reset_sim check-latency check-slvt_share check-slvt_share-cpe_lane \
        check-slvt_share-cpe_top check-floorplan_figures check-floorplan_figures-cpe_lane \
        check-floorplan_figures-cpe_top check-floorplan_figures-cpe_lane-floorplan \
        check-scan_shift check-scan_shift-cpe_lane check-scan_shift-cpe_top check-scan_shift-case \
        check-spare_census check-crossings_test check-bench_runs

# The clock checks and the crossings reports time the layout, so they run once for each grade.
checks: check-reset_sim check-latency check-crossings_test check-bench_runs check-scan_shift check-slvt_share \
        check-floorplan_figures check-spare_census check-mutant_compare $(addprefix checks-grade-,$(GRADES))

.PHONY: checks-grade $(addprefix checks-grade-,$(GRADES))
checks-grade: check-clocks crossings-report-cpe_lane crossings-report-cpe_top

$(addprefix checks-grade-,$(GRADES)): checks-grade-%:
	$(MAKE) --no-print-directory -k checks-grade GRADE=$*

checks-test:
	$(PYTHON) -m pytest -q tests/test_reset_sim.py tests/test_latency.py tests/test_scan_shift.py \
	  tests/test_slvt_share.py tests/test_floorplan_figures.py tests/test_clock_figures.py \
	  tests/test_crossings_report.py tests/test_mutant_compare.py tests/test_spare_census.py \
	  tests/test_crossings_test.py tests/test_bench_runs.py

# RESET
check-reset_sim:
	$(PYTHON) scripts/reset_sim.py --simulate "$(SIMULATE)" --library $(SEQ_MODELS) \
	  --work $(CHECK_DIR)/reset_sim $(ARGS_reset_sim)

# LATENCY
check-latency:
	$(PYTHON) scripts/latency.py --verilate "$(VERILATE)" --library $(SEQ_MODELS) \
	  --jobs $(CHECK_THREADS) --work $(CHECK_DIR)/latency $(ARGS_latency)

# REGISTER FILE CROSSINGS
# Both grades, or only the one that GRADE names on the command line.
CROSSINGS_GRADES = $(if $(filter command line,$(origin GRADE)),$(GRADE),$(GRADES))

.PHONY: check-crossings_test
check-crossings_test: $(addprefix check-crossings_test-,$(CROSSINGS_GRADES))

check-crossings_test-%:
	$(if $(ROOT_PERIOD_PS_$*),,$(error no root period for grade $*))
	$(PYTHON) scripts/crossings_test.py --simulate "$(SIMULATE)" --library $(SEQ_MODELS) \
	  --period-ns $$(awk 'BEGIN { printf "%.6f", $(ROOT_PERIOD_PS_$*) / 1000 }') \
	  --work $(CHECK_DIR)/crossings_test/$* $(ARGS_crossings_test)

# BENCH RUNS BEYOND THE SIGN-OFF'S
# The sign-off's bench takes twelve runs at most, so the top's later runs are judged here.
BENCH_RUNS    = cut_read cut_commit
CASES_1125    = tests/cases
CASES_1200    = tests/cases-1200

.PHONY: check-bench_runs
check-bench_runs: $(addprefix check-bench_runs-,$(CROSSINGS_GRADES))

check-bench_runs-%:
	$(if $(ROOT_PERIOD_PS_$*),,$(error no root period for grade $*))
	$(PYTHON) scripts/bench_runs.py --simulate "$(SIMULATE)" --library $(SEQ_MODELS) \
	  --period-ns $$(awk 'BEGIN { printf "%.6f", $(ROOT_PERIOD_PS_$*) / 1000 }') \
	  --cases $(CASES_$*) $(addprefix --run ,$(BENCH_RUNS)) \
	  --work $(CHECK_DIR)/bench_runs/$* $(ARGS_bench_runs)

# MUTANT COMPARISON
# The mutants that survive the sign-off's mutant check, compared with the RTL at every port in
# every cycle over the bench runs and random stimuli, with test_mode at 0 and again at 1, with
# the block arctangent at x = 0.
.PHONY: check-mutant_compare
check-mutant_compare:
	$(PYTHON) scripts/mutant_compare.py --verilate "$(VERILATE)" --library $(SEQ_MODELS) \
	  --jobs $(CHECK_THREADS) $(ARGS_mutant_compare)

# SCAN SHIFT
# The final netlist, with the clock trees, the repair and the ECO stage's buffers in the
# chains, is written from the final layout database by a step of our own.
# Make replaces only the first % of a prerequisite, so each level names its own.
$(CHECK_DIR)/netlists/cpe_lane.v: build/cpe_lane/final/cpe_lane.def scripts/export_netlist.tcl
$(CHECK_DIR)/netlists/cpe_top.v: build/cpe_top/final/cpe_top.def scripts/export_netlist.tcl
$(CHECK_DIR)/netlists/%.v:
	@mkdir -p $(@D)
	STAGE_IN=build/$*/final/$*.odb NETLIST_OUT=$@ $(PNR_RUN) scripts/export_netlist.tcl >$(@D)/$*.log 2>&1 \
	  || (tail -n 20 $(@D)/$*.log; rm -f $@; exit 1)

check-scan_shift: check-scan_shift-cpe_lane check-scan_shift-cpe_top

check-scan_shift-cpe_lane: $(CHECK_DIR)/netlists/cpe_lane.v
	$(PYTHON) scripts/scan_shift.py --simulate "$(SIMULATE)" --kit-models $(CELL_MODELS) \
	  --netlist $< --chains build/cpe_lane/scan.log \
	  --work $(CHECK_DIR)/scan_shift/cpe_lane $(ARGS_scan_shift)

# Top chains 0 to 7 run through their lane's four chains.
check-scan_shift-cpe_top: $(CHECK_DIR)/netlists/cpe_top.v $(CHECK_DIR)/netlists/cpe_lane.v
	$(PYTHON) scripts/scan_shift.py --simulate "$(SIMULATE)" --kit-models $(CELL_MODELS) --top \
	  $(foreach netlist,$^,--netlist $(netlist)) --chains build/cpe_top/scan.log \
	  --block build/cpe_lane/scan.log:0-7 \
	  --work $(CHECK_DIR)/scan_shift/cpe_top $(ARGS_scan_shift)

# A small netlist of the lane's ports with its own scan log, for the tests.
check-scan_shift-case:
	$(PYTHON) scripts/scan_shift.py --simulate "$(SIMULATE)" --kit-models $(CELL_MODELS) \
	  --netlist $(CASE_NETLIST) --chains $(CASE_CHAINS) --work $(CASE_WORK)

# SLVT SHARE
# The top is counted with each lane's cells at every instance.
LAYOUT_STAGE ?= place

check-slvt_share: check-slvt_share-cpe_lane check-slvt_share-cpe_top

# The share is counted on each level's final layout, after the trees, the repair and the ECO
# stage's swaps; the top's count takes in every lane, so it is the whole design's.
check-slvt_share-cpe_lane:
	$(PYTHON) scripts/slvt_share.py build/cpe_lane/final/cpe_lane.def $(ARGS_slvt_share)

check-slvt_share-cpe_top:
	$(PYTHON) scripts/slvt_share.py build/cpe_top/final/cpe_top.def \
	  build/cpe_lane/final/cpe_lane.def $(ARGS_slvt_share)

# SPARE CELLS
# Counted on each level's final layout, by kind and region, with the farthest register.
check-spare_census: check-spare_census-cpe_lane check-spare_census-cpe_top

check-spare_census-%:
	$(PYTHON) scripts/spare_census.py --settings flow/settings/$*.tcl $(CHECK_LEFS) \
	  $(if $(filter cpe_top,$*),--lef build/cpe_lane/abstract/cpe_lane.lef) \
	  build/$*/final/$*.def $(ARGS_spare_census)

# FLOORPLAN FIGURES
# The lane is sized at the floorplan and checked again as placed, after repair has added cells.
CHECK_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

check-floorplan_figures: check-floorplan_figures-cpe_lane-floorplan check-floorplan_figures-cpe_lane \
                         check-floorplan_figures-cpe_top

# The floorplan is sized below 54% for the cells that scan, repair and the tree add, so at
# that stage the lane is held to its own setting; the 54% target applies to the placed lane.
# With its outline fixed, the floorplan is held to 51%, three points below the target, for
# what placement adds (3.5 points on cpe_lane-route-6).
LANE_FLOORPLAN_PCT = $(shell $(PYTHON) -c "import re; text = open('flow/settings/cpe_lane.tcl').read(); print(51.0 if re.search(r'^set die_outline', text, re.M) else 100 * float(re.search(r'set core_utilization ([0-9.]+)', text).group(1)))")

check-floorplan_figures-cpe_lane-floorplan:
	$(PYTHON) scripts/floorplan_figures.py $(CHECK_LEFS) build/cpe_lane/floorplan.def \
	  --utilization $(LANE_FLOORPLAN_PCT) --tolerance 1.5 $(ARGS_floorplan_figures)

check-floorplan_figures-cpe_lane:
	$(PYTHON) scripts/floorplan_figures.py $(CHECK_LEFS) build/cpe_lane/$(LAYOUT_STAGE).def \
	  $(ARGS_floorplan_figures)

check-floorplan_figures-cpe_top:
	$(PYTHON) scripts/floorplan_figures.py $(CHECK_LEFS) --lef build/cpe_lane/abstract/cpe_lane.lef \
	  --partition cpe_lane build/cpe_top/$(LAYOUT_STAGE).def $(ARGS_floorplan_figures)

# CLOCKS AND FLAT TIMING
# These read the routed databases. Without a built clock tree they fail with 'no clock tree'.
# The timer runs the flat top, because the router's own timer can't place a block's parasitics
# under an instance whose name holds brackets. The shift runs take the constant off test_mode,
# which drives only the clock gates' SE pins, so that the registers behind the gates are timed.
STA          ?= sta
STA_RUN      ?= $(STA) -no_init -no_splash -exit -threads $(CHECK_THREADS)
ROUTED_STAGE ?= eco
clock_check   = $(PYTHON) scripts/clock_figures.py --check $(2) --level $(1) \
  --routed build/$(1)/$(ROUTED_STAGE).odb --sdc func=constraints/$(1).func.sdc \
  --sdc shift=constraints/$(1).shift.sdc --gate-test-port test_mode --pnr "$(PNR_RUN)" \
  --sta "$(STA_RUN)" --platform $(PLATFORM_DIR) --work $(CHECK_DIR)/$(GRADE)/clocks/$(1) $(3) \
  $(ARGS_clocks)
LANE_BLOCKS   = --block 'u_lane*=build/cpe_lane/$(ROUTED_STAGE).odb'
LANE_PINS     = --pin-clocks 'clk_root clk_half'

.PHONY: check-clocks check-clocks-cpe_lane check-clocks-cpe_top check-clocks-case
check-clocks: check-clocks-cpe_lane check-clocks-cpe_top
check-clocks-cpe_lane: check-clocks-cpe_lane-timing check-clocks-cpe_lane-skew check-clocks-cpe_lane-lead
check-clocks-cpe_top: $(addprefix check-clocks-cpe_top-,timing crossing skew insertion pins)

check-clocks-cpe_lane-%:
	$(call clock_check,cpe_lane,$*,)

check-clocks-cpe_top-%:
	$(call clock_check,cpe_top,$*,$(LANE_BLOCKS) $(LANE_PINS))

# A small layout without a tree, for the tests.
check-clocks-case:
	$(PYTHON) scripts/clock_figures.py --check timing --level tiny --routed $(CASE_DB) \
	  --sdc func=constraints/cpe_lane.func.sdc --pnr "$(PNR_RUN)" --sta "$(STA_RUN)" \
	  --platform $(PLATFORM_DIR) --work $(CASE_WORK)

# CROSSINGS REPORT
# The report is kept in runs/ with its generator, so it is remade only on request. The shift
# runs take the constant off test_mode, which drives only the clock gates' SE pins.
crossings_report = $(PYTHON) scripts/crossings_report.py --level $(1) \
  --routed build/$(1)/$(ROUTED_STAGE).odb --sdc func=constraints/$(1).func.sdc \
  --sdc shift=constraints/$(1).shift.sdc --clocks '$(2)' --gate-test-port test_mode \
  --testbench tb/cpe_tb.sv --pnr "$(PNR_RUN)" --sta "$(STA_RUN)" --platform $(PLATFORM_DIR) \
  --work $(CHECK_DIR)/$(GRADE)/crossings/$(1) --out runs/$(1)-crossings-$(GRADE).rst $(3) \
  $(ARGS_crossings)

.PHONY: crossings-report-cpe_lane crossings-report-cpe_top
crossings-report-cpe_lane:
	$(call crossings_report,cpe_lane,clk_root clk_half,)

crossings-report-cpe_top:
	$(call crossings_report,cpe_top,clk_root clk_half clk_quarter,$(LANE_BLOCKS) $(LANE_PINS))
