# OWN CHECKS
RESET_NETLIST ?= $(BUILD)/1_synth.v
RESET_ODB ?= $(BUILD)/9_final.odb
SCAN_ODB ?= $(BUILD)/9_final.odb
SCAN_DESCRIPTION ?= $(VIEWS)/$(DESIGN)_scan_chains.txt
CLOCK_ODB ?= $(BUILD)/7_cts.odb
FANOUT_ODB ?= $(BUILD)/9_final.odb
CLONE_BUILD ?= build/one_copy
CLONE_PLACED ?= $(BUILD)/6_place.odb
CLONE_FINAL ?= $(BUILD)/9_final.odb
# Allowed difference between a model's arcs and the block's own timing (ns). The
# only difference measured on release-1 was the model's reading of the output
# driver's load table (1.1 ps), and a model of the other corner is off by tenths.
VIEWS_TOLERANCE ?= 0.005
PERF_SIGNOFF ?= build/signoff/geneva_evm
PERF_POWER ?= $(PERF_SIGNOFF)
PERF_RUN ?= $(notdir $(PERF_SIGNOFF))
PERF_POWER_RUN ?= $(PERF_RUN)
PERF_COMMIT ?= $(shell git rev-parse --short HEAD)
PERF_RECORD ?= build/perf_report.rst
ANTENNA_GDS ?= $(BUILD)/9_final.gds
ANTENNA_THREADS ?= 8
OWN_CHECKS = check-floorplan check-reset-x check-scan-shift check-clock-tree check-fanout clone-report check-views check-reset-slack check-antennas-gds perf-report

.PHONY: check-antennas-gds check-antenna-cases check-reset-x check-scan-shift check-clock-tree check-fanout clone-reference clone-report check-views check-reset-slack perf-report

check-reset-x: synth
	checks/reset_x.sh $(RESET_NETLIST)

# The final database and the scan chain description are read as they stand, so
# make views comes first.
check-scan-shift:
	checks/scan_shift.sh $(SCAN_ODB) $(SCAN_DESCRIPTION)

# Clock arrivals after the tree, one corner a session. A later database is read
# beside the tree stage's figures from that stage's run of this check, so that
# runs first.
CLOCK_LOG = $(LOGS)/check_clock_tree_$(notdir $(basename $(CLOCK_ODB)))
TREE_CLOCK_LOG = $(LOGS)/check_clock_tree_7_cts
check-clock-tree:
	@mkdir -p $(LOGS)
	status=0; for corner in slow fast; do \
	  ODB=$(CLOCK_ODB) CORNER=$$corner $(if $(filter-out 7_cts,$(notdir $(basename $(CLOCK_ODB)))),TREE_LOG=$(TREE_CLOCK_LOG)_$$corner.log) \
	    $(OPENROAD) checks/clock_tree.tcl > $(CLOCK_LOG)_$$corner.log 2>&1; \
	  grep -E "^(Clock|Tree|SRAM|CLOCK-TREE)" $(CLOCK_LOG)_$$corner.log; \
	  grep -q "^CLOCK-TREE" $(CLOCK_LOG)_$$corner.log || echo "CLOCK-TREE FAIL: no result at $$corner"; \
	  grep -q "^CLOCK-TREE PASS" $(CLOCK_LOG)_$$corner.log || status=1; \
	done; \
	exit $$status

# Register fanout on the routed database, or on a netlist given as FANOUT_NETLIST.
check-fanout:
	@mkdir -p $(LOGS)
	ODB=$(FANOUT_ODB) $(if $(FANOUT_NETLIST),NETLIST=$(FANOUT_NETLIST)) $(OPENROAD) checks/register_fanout.tcl > $(LOGS)/check_fanout.log 2>&1; \
	grep -vE "^\[(INFO|WARNING)" $(LOGS)/check_fanout.log; \
	grep -q "^FANOUT" $(LOGS)/check_fanout.log || echo "FANOUT FAIL: no result"; \
	grep -q "^FANOUT PASS" $(LOGS)/check_fanout.log

# Clone groups of the placed and routed design against a build with one copy per
# group, which is placed in its own folder unless CLONE_REFERENCE names a database.
clone-reference:
	$(MAKE) place BUILD=$(CLONE_BUILD) SYNTH_PARAMETERS=ONE_COPY=1

clone-report: $(if $(CLONE_REFERENCE),,clone-reference)
	@mkdir -p $(LOGS)
	REFERENCE_ODB=$(or $(CLONE_REFERENCE),$(CLONE_BUILD)/6_place.odb) PLACED_ODB=$(CLONE_PLACED) FINAL_ODB=$(CLONE_FINAL) \
	  $(OPENROAD) checks/clone_report.tcl > $(LOGS)/clone_report.log 2>&1; \
	grep -vE "^\[(INFO|WARNING)" $(LOGS)/clone_report.log; \
	grep -q "^CLONE-REPORT" $(LOGS)/clone_report.log || echo "CLONE-REPORT FAIL: no result"; \
	grep -q "^CLONE-REPORT PASS" $(LOGS)/clone_report.log

# Hand-off views read back with the kit and timed against the final database,
# one corner a session. The views are read as they stand, so make views comes first.
check-views:
	checks/views.sh $(BUILD) $(VIEWS) $(VIEWS_TOLERANCE)

# Reset-assertion paths on the final database with its extracted wires, in both
# modes at both corners, one a session: setup at slow, hold at fast.
check-reset-slack:
	@mkdir -p $(LOGS)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  log=$(LOGS)/check_reset_slack_$${mode}_$$corner.log; \
	  ODB=$(RESET_ODB) SPEF=$(basename $(RESET_ODB))_$$corner.spef CORNER=$$corner MODE=$$mode \
	    $(OPENROAD) checks/reset_slack.tcl > $$log 2>&1; \
	  grep -E "^(Reset|Assertion|RESET-SLACK)" $$log; \
	  grep -q "^RESET-SLACK" $$log || echo "RESET-SLACK FAIL: no result in mode $$mode at $$corner"; \
	  grep -q "^RESET-SLACK PASS" $$log || status=1; \
	done; done; \
	exit $$status

# Frame times and result latency from the FIGURE lines of a sign-off run's bench logs,
# on RTL and the final netlist, with the power of the workload frame.
perf-report:
	python3 checks/perf_report.py --signoff $(PERF_SIGNOFF) --power $(PERF_POWER) \
	  --run $(PERF_RUN) --power-run $(PERF_POWER_RUN) --commit "$(PERF_COMMIT)" --out $(PERF_RECORD)

# Antenna rules on the final GDS with the SRAMs' own metal and gates, by a copy
# of the kit's deck in which a driver or diode counts only from the metal that
# joins it (checks/antenna_gds.sh). About half an hour on the block.
check-antennas-gds:
	@mkdir -p $(LOGS)
	checks/antenna_gds.sh $(ANTENNA_GDS) $(DESIGN) build/checks/antenna $(ANTENNA_THREADS) > $(LOGS)/check_antennas_gds.log 2>&1; \
	status=$$?; grep -c "^Antenna fault" $(LOGS)/check_antennas_gds.log | sed 's/^/Antenna fault lines: /'; \
	head -20 $(LOGS)/check_antennas_gds.log | grep "^Antenna fault"; grep "^ANTENNA-GDS" $(LOGS)/check_antennas_gds.log \
	  || echo "ANTENNA-GDS FAIL: no result"; \
	grep -q "^ANTENNA-GDS PASS" $(LOGS)/check_antennas_gds.log && [ $$status -eq 0 ]

# The same check on the small cases of tests/cases/antenna_cases.py: a long wire
# on a gate, alone or with a diode that only Metal2 joins, must fail, and a
# short wire or a long one with a diode on its own Metal1 must pass.
ANTENNA_CASES = build/checks/antenna_cases
check-antenna-cases:
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_cases.py $(ANTENNA_CASES)
	status=0; for case in long:FAIL long_diode_m2:FAIL short:PASS long_diode:PASS; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  got=$$(checks/antenna_gds.sh $(ANTENNA_CASES)/$$name.gds $$name $(ANTENNA_CASES)/$$name 2 | grep "^ANTENNA-GDS" | awk '{print $$2}' | tr -d :); \
	  echo "Antenna case $$name: $${got:-no result}, expected $$want"; \
	  [ "$$got" = "$$want" ] || status=1; \
	done; exit $$status
