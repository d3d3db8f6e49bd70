# Wismar-ELE build

FLOW_BUILD ?= build/flow
NUM_CORES  ?= 4

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the command
# line. DFFHQx4 has no scan twin.
ELE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(abspath $(FLOW_BUILD)) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(ELE_DONT_USE)"

.PHONY: synth floorplan place cts grt route finish ci-place

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The clock tree stage, then hold in shift mode in a session of its own and
# the functional slack read again after it
RESULTS    = $(FLOW_BUILD)/results/asap7/ele/base
SHIFT_HOLD = $(RESULTS)/4_2_shift_hold.done

cts:
	$(ORFS) cts
	@if [ ! -f $(SHIFT_HOLD) ] || [ $(RESULTS)/4_1_cts.odb -nt $(SHIFT_HOLD) ]; then \
	    $(ORFS) run RUN_SCRIPT=flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	    $(ORFS) run RUN_SCRIPT=flow/scripts/report_mode.tcl RUN_LOG_NAME_STEM=4_3_func_slack \
	        ELE_REPORT_DB=4_cts.odb ELE_REPORT_MODE=func && \
	    touch $(SHIFT_HOLD); \
	fi

grt: cts
	$(ORFS) grt

# Detailed routing, then the hold step on the routed database in a session
# of its own, and the hold step's log
ROUTED     = $(abspath $(FLOW_BUILD))/results/asap7/ele/base/5_2_route.odb
ROUTE_HOLD = $(RESULTS)/5_2_route_hold.done
ROUTE_LOG  = $(FLOW_BUILD)/logs/asap7/ele/base/5_2_route_hold.log

route: cts
	$(ORFS) $(ROUTED)
	@if [ ! -f $(ROUTE_HOLD) ] || [ $(RESULTS)/5_2_route.odb -nt $(ROUTE_HOLD) ]; then \
	    $(ORFS) run RUN_SCRIPT=flow/scripts/route_hold.tcl RUN_LOG_NAME_STEM=5_2_route_hold && \
	    touch $(ROUTE_HOLD); \
	fi

# Through fill, the final report and the GDS
finish: route
	$(ORFS) finish

# Placement gate for CI: the flow through placement, then the checks on the
# placed design and on the floorplan and scan targets
ci-place: place
	$(ORFS) run RUN_SCRIPT=flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Function and sign-off
PLACED = $(FLOW_BUILD)/results/asap7/ele/base/3_place.odb

.PHONY: model-check cases test early picture ci

model-check:
	python3 model/ele_model.py check

cases:
	python3 model/ele_model.py cases

test: model-check macro-clock-check test-macro-clock-check
	signoff run signoff/ele.toml --only lock,design,bench,mutants,coverage --out build/signoff/test

early:
	signoff run signoff/ele.toml --early $(PLACED) --out build/signoff/early

# Layout picture for the README and runs/: the final database, or another
# one given as PICTURE_DB. Below about 1000 pixels the GUI leaves out the
# standard cells, which are then under one pixel.
PICTURE_DB    ?= $(RESULTS)/6_final.odb
PICTURE_PNG   ?= runs/layout.png
PICTURE_WIDTH ?= 1000

picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl

ci: test ci-place early

# Sign-off: the command, then the project's own checks on the final layout
FINAL_ODB   = $(RESULTS)/6_final.odb
SYNTH_NET   = $(RESULTS)/1_2_yosys.v

.PHONY: scan-shift scan-capture reset-xsim figures shift-power power-breakdown macro-clock-check test-macro-clock-check own-checks \
        hold-step-correlation timing-1000 power-1000 signoff release-check \
        scan-sram-timing test-scan-sram-timing

scan-shift:
	python3 scripts/scan_shift.py $(FINAL_ODB) --work build/scan_shift/final

scan-capture:
	python3 scripts/scan_capture.py $(FINAL_ODB) --work build/scan_capture/final

reset-xsim:
	python3 scripts/reset_xsim.py rtl
	python3 scripts/reset_xsim.py $(SYNTH_NET)
	python3 scripts/reset_xsim.py $(RESULTS)/6_final.v

# Flat timing with the sign-off run's extracted parasitics
SIGNOFF_OUT = build/signoff/ele

figures:
	python3 scripts/figures.py --db $(FINAL_ODB) \
	    --spef-slow $(SIGNOFF_OUT)/parasitics/SS.spef --spef-fast $(SIGNOFF_OUT)/parasitics/FF.spef

# Estimated power in scan shift at 100 MHz from the sign-off run's power inputs
SHIFT_POWER ?= build/shift_power

shift-power:
	mkdir -p $(SHIFT_POWER)
	SHIFT_POWER_SIGNOFF=$(SIGNOFF_OUT) SHIFT_POWER_DB=$(FINAL_ODB) SHIFT_POWER_OUT=$(SHIFT_POWER) \
	    openroad -exit -no_splash scripts/shift_power.tcl > $(SHIFT_POWER)/session.log 2>&1 \
	    || { tail -20 $(SHIFT_POWER)/session.log; exit 1; }
	grep '^SHIFT POWER' $(SHIFT_POWER)/session.log

# Workload power by class, unit and clock gate from the sign-off run's power
# inputs, with the clock gating estimates
POWER_BREAKDOWN ?= build/power_breakdown

power-breakdown:
	mkdir -p $(POWER_BREAKDOWN)
	BREAKDOWN_SIGNOFF=$(SIGNOFF_OUT) BREAKDOWN_DB=$(FINAL_ODB) BREAKDOWN_OUT=$(POWER_BREAKDOWN) \
	    openroad -exit -no_splash scripts/power_breakdown.tcl > $(POWER_BREAKDOWN)/session.log 2>&1 \
	    || { tail -20 $(POWER_BREAKDOWN)/session.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_BREAKDOWN) $(SIGNOFF_OUT) --rst $(POWER_BREAKDOWN)/breakdown.rst

# The 1.0 GHz grade of the same layout: setup by class at 1000 ps with the
# sign-off run's parasitics and reference, and workload power from a
# workload run of its own at 1000 ps
timing-1000:
	ELE_CLK_CORE_PERIOD_PS=1000 ELE_PORT_REFERENCE=$(abspath $(RESULTS))/5_2_port_reference.tcl \
	    CLASSES_DB=$(FINAL_ODB) CLASSES_CORNER=slow CLASSES_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/setup_classes.tcl \
	    > build/timing_1000.log 2>&1 || { tail -20 build/timing_1000.log; exit 1; }
	grep -v '^\[' build/timing_1000.log | grep -A40 '^clk_core period'

power-1000:
	python3 scripts/power_at_period.py 1000 --work build/power_1000

# SRAM clock gating, proven on the RTL and shown to fail on mutants of it
MACRO_CLOCK_WORK ?= build/macro_clock_check

macro-clock-check:
	python3 scripts/macro_clock_check.py --rtl rtl --work $(MACRO_CLOCK_WORK)

test-macro-clock-check:
	python3 scripts/test_macro_clock_check.py

# scan_en to every test enable in shift, and the SRAM pins' derated checks,
# with the sign-off run's parasitics; the test sees the report fail on the
# constraints without those repairs
SCAN_SRAM_WORK ?= build/scan_sram_timing

scan-sram-timing:
	python3 scripts/scan_sram_timing.py $(FINAL_ODB) --signoff $(SIGNOFF_OUT) \
	    --reference $(RESULTS)/5_2_port_reference.tcl --work $(SCAN_SRAM_WORK)/mended

test-scan-sram-timing:
	mkdir -p $(SCAN_SRAM_WORK)
	python3 scripts/scan_sram_timing.py $(FINAL_ODB) --signoff $(SIGNOFF_OUT) \
	    --reference $(RESULTS)/5_2_port_reference.tcl --work $(SCAN_SRAM_WORK)/unmended \
	    --unmended > $(SCAN_SRAM_WORK)/unmended.txt; test $$? -eq 1
	cat $(SCAN_SRAM_WORK)/unmended.txt
	test `grep -c '^FAIL .*sram_check_derate' $(SCAN_SRAM_WORK)/unmended.txt` -eq 4
	test `grep -c '^FAIL shift .*scan_en_reach' $(SCAN_SRAM_WORK)/unmended.txt` -eq 2
	@echo "TEST PASS: the report fails without the SRAM check derates and with scan_en held in shift"

own-checks: scan-shift scan-capture reset-xsim figures macro-clock-check scan-sram-timing

# The post-route hold step's worst endpoints against the sign-off run's slack
hold-step-correlation:
	python3 scripts/hold_step_correlation.py $(ROUTE_LOG) $(SIGNOFF_OUT)

# Every check runs even after a failure; the target fails if any did.
signoff: finish
	status=0; \
	signoff run signoff/ele.toml || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory test-check-views || status=1; \
	$(MAKE) --no-print-directory test-scan-sram-timing || status=1; \
	$(MAKE) --no-print-directory hold-step-correlation || status=1; \
	$(MAKE) --no-print-directory timing-1000 || status=1; \
	$(MAKE) --no-print-directory power-1000 || status=1; \
	exit $$status

# Hand-off views: make views, make check-views
include views.mk

# The same from a clean clone of this commit, beside this checkout, with its
# build folder under /var/cache
RELEASE_DIR   ?= $(abspath ..)/ele-release
RELEASE_BUILD ?= /var/cache/ele-release-build

release-check:
	rm -rf $(RELEASE_DIR) $(RELEASE_BUILD)
	git clone -q $(abspath .) $(RELEASE_DIR)
	mkdir -p $(RELEASE_BUILD)
	ln -s $(RELEASE_BUILD) $(RELEASE_DIR)/build
	$(MAKE) -C $(RELEASE_DIR) signoff NUM_CORES=$(NUM_CORES)
