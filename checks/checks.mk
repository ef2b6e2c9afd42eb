# OWN CHECKS
RESET_NETLIST ?= $(BUILD)/1_synth.v
SCAN_ODB ?= $(BUILD)/9_final.odb
CLOCK_ODB ?= $(BUILD)/7_cts.odb
FANOUT_ODB ?= $(BUILD)/9_final.odb
OWN_CHECKS = check-reset-x check-scan-shift check-clock-tree check-fanout

.PHONY: check-reset-x check-scan-shift check-clock-tree check-fanout

check-reset-x: synth
	checks/reset_x.sh $(RESET_NETLIST)

# The final database is read as it stands, so make gds comes first.
check-scan-shift:
	checks/scan_shift.sh $(SCAN_ODB) "$(SCAN_CHAINS)"

# Clock arrivals after the tree, one corner a session.
check-clock-tree:
	@mkdir -p $(LOGS)
	status=0; for corner in slow fast; do \
	  ODB=$(CLOCK_ODB) CORNER=$$corner $(OPENROAD) checks/clock_tree.tcl > $(LOGS)/check_clock_tree_$$corner.log 2>&1; \
	  grep -E "^(Clock|Tree|SRAM|CLOCK-TREE)" $(LOGS)/check_clock_tree_$$corner.log; \
	  grep -q "^CLOCK-TREE" $(LOGS)/check_clock_tree_$$corner.log || echo "CLOCK-TREE FAIL: no result at $$corner"; \
	  grep -q "^CLOCK-TREE PASS" $(LOGS)/check_clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

# Register fanout on the routed database, or on a netlist given as FANOUT_NETLIST.
check-fanout:
	@mkdir -p $(LOGS)
	ODB=$(FANOUT_ODB) $(if $(FANOUT_NETLIST),NETLIST=$(FANOUT_NETLIST)) $(OPENROAD) checks/register_fanout.tcl > $(LOGS)/check_fanout.log 2>&1; \
	grep -vE "^\[(INFO|WARNING)" $(LOGS)/check_fanout.log; \
	grep -q "^FANOUT" $(LOGS)/check_fanout.log || echo "FANOUT FAIL: no result"; \
	grep -q "^FANOUT PASS" $(LOGS)/check_fanout.log
