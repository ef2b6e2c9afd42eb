SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR := flow
BUILD ?= build/flow
include $(FLOW_DIR)/config.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES FLOW_DIR BUILD
export REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
OPENROAD = openroad -no_init -no_splash -exit

# A constraint that names nothing only warns in OpenSTA, so its log lines stop the flow.
define openroad_stage
	IN=$< OUT=$@ $(OPENROAD) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(notdir $(basename $@)).log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/$(notdir $(basename $@)).log; then \
	  echo "FLOW FAILED: a constraint matches nothing"; rm -f $@; exit 1; fi
endef

.PHONY: all synth floorplan global-place place cts route eco sram-clock shift-eco gds views picture signoff record port-slack capture-slack worst-path ci-flow check-floorplan ci units clean-flow FORCE
all: gds

# INPUTS BY STAGE
# A stage reruns when the content of its inputs or settings changes, never for a file date alone.
settings = $(foreach v,$(shell sed -n '/^\# $(1)$$/,/^\# [A-Z ]*$$/s/^export \([A-Z_]*\) .*/\1/p' $(FLOW_DIR)/config.mk),$(v)=$($(v)))
OPENROAD_FILES = $(FLOW_DIR)/common.tcl $(FUNC_SDC)

HASH_synth = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth.abc $(RTL_FILES)
HASH_floorplan = $(FLOW_DIR)/floorplan.tcl $(OPENROAD_FILES)
HASH_scan = $(FLOW_DIR)/scan.tcl $(OPENROAD_FILES)
HASH_pdn = $(FLOW_DIR)/pdn.tcl $(OPENROAD_FILES)
HASH_global_place = $(FLOW_DIR)/place.tcl $(FLOW_DIR)/sram_groups.tcl $(OPENROAD_FILES)
HASH_place = $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_cts = $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/sram_groups.tcl $(FLOW_DIR)/clock_routes.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_route = $(FLOW_DIR)/route.tcl $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_eco = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/sram_groups.tcl $(FLOW_DIR)/clock_routes.tcl $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_sram_clock = $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/sram_groups.tcl $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_shift_eco = $(FLOW_DIR)/shift_eco.tcl $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES) $(SHIFT_SDC)
HASH_finish = $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/stream.py $(FLOW_DIR)/stage.tcl $(OPENROAD_FILES)
HASH_views = $(FLOW_DIR)/views.tcl $(FUNC_SDC) constraints/shift.sdc

SECTION_synth = SYNTHESIS
SECTION_floorplan = FLOORPLAN
SECTION_pdn = POWER GRID
SECTION_global_place = PLACEMENT
SECTION_place = REPAIR
SECTION_cts = CLOCK TREE
SECTION_route = ROUTING
SECTION_eco = ECO
SECTION_sram_clock = ECO
SECTION_shift_eco = ECO
SECTION_finish = FINISH
SECTION_views = VIEWS

TOOL_synth = yosys -V

$(BUILD)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ echo '$(call settings,COMMON) SYNTH_PARAMETERS=$(SYNTH_PARAMETERS)'; echo '$(call settings,$(SECTION_$*))'; \
	  $(or $(TOOL_$*),openroad -version); sha256sum $(HASH_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# The netlist is replaced only when it differs, so that an edit that synthesizes alike stops here.
$(BUILD)/stamp/synth: $(BUILD)/hash/synth
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	TMPDIR=/tmp OUT=$(BUILD)/1_synth.v.new yosys -c $(FLOW_DIR)/synth.tcl > $(LOGS)/1_synth.log
	@if cmp -s $(BUILD)/1_synth.v.new $(BUILD)/1_synth.v; then rm $(BUILD)/1_synth.v.new; \
	  else mv $(BUILD)/1_synth.v.new $(BUILD)/1_synth.v; fi
	@touch $@
	@grep -A3 "Chip area" $(REPORTS)/synth_stat.txt | head -4

$(BUILD)/1_synth.v: $(BUILD)/stamp/synth ;

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/hash/floorplan
	$(call openroad_stage,floorplan)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb $(BUILD)/hash/scan
	$(call openroad_stage,scan)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb $(BUILD)/hash/pdn
	$(call openroad_stage,pdn)

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(BUILD)/hash/global_place
	$(call openroad_stage,place)

$(BUILD)/6_place.odb: $(BUILD)/5_global_place.odb $(BUILD)/hash/place
	$(call openroad_stage,repair)

$(BUILD)/7_cts.odb: $(BUILD)/6_place.odb $(BUILD)/hash/cts
	$(call openroad_stage,cts)

$(BUILD)/8_route.odb: $(BUILD)/7_cts.odb $(BUILD)/hash/route
	$(call openroad_stage,route)

$(BUILD)/8_route.spef: $(BUILD)/8_route.odb
	IN=$< OUT=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(LOGS)/8_extract.log

$(BUILD)/8_eco.odb: $(BUILD)/8_route.odb $(BUILD)/8_route.spef $(BUILD)/hash/eco
	$(call openroad_stage,eco)

$(BUILD)/8_eco.spef: $(BUILD)/8_eco.odb
	IN=$< OUT=$@ $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(LOGS)/8_eco_extract.log

# SRAM clock pins are judged on the func ECO's extracted wires and mended in
# rounds of edit, reroute and extraction (see sram_clock.tcl). The first round
# that finds nothing to mend hands its database and parasitics on.
$(BUILD)/8_sram_clock.odb: $(BUILD)/8_eco.odb $(BUILD)/8_eco.spef $(BUILD)/hash/sram_clock
	@rm -f $(BUILD)/8_sram_clock_*
	in=$(BUILD)/8_eco; \
	for round in $$(seq 1 $(ECO_SRAM_ROUNDS)); do \
	  log=$(LOGS)/8_sram_clock_$$round.log; out=$(BUILD)/8_sram_clock_$$round; \
	  IN=$$in.odb OUT=$$out.odb ROUND=$$round $(OPENROAD) $(FLOW_DIR)/sram_clock.tcl > $$log || exit 1; \
	  grep -E "^SRAM (clock|CLOCKS)" $$log; \
	  if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $$log; then \
	    echo "FLOW FAILED: a constraint matches nothing"; exit 1; fi; \
	  if grep -q "^SRAM CLOCKS HELD" $$log; then \
	    cp $$in.spef $(BUILD)/8_sram_clock.spef && cp $$in.odb $@; exit; fi; \
	  test -f $$out.odb || { echo "FLOW FAILED: round $$round wrote no database"; exit 1; }; \
	  IN=$$out.odb OUT=$$out.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(LOGS)/8_sram_clock_$${round}_extract.log || exit 1; \
	  in=$$out; \
	done; \
	echo "FLOW FAILED: SRAM clock pins not held after $(ECO_SRAM_ROUNDS) rounds"; exit 1

$(BUILD)/8_sram_clock.spef: $(BUILD)/8_sram_clock.odb ;

# Shift mode is timed in a session of its own on those wires, and its hold
# repaired there.
$(BUILD)/8_shift_eco.odb: $(BUILD)/8_sram_clock.odb $(BUILD)/8_sram_clock.spef $(BUILD)/hash/shift_eco
	$(call openroad_stage,shift_eco)

# The final database comes with its DEF, netlist, parasitics and GDS.
$(BUILD)/9_final.odb: $(BUILD)/8_shift_eco.odb $(BUILD)/hash/finish
	$(call openroad_stage,finish)

# HAND-OFF VIEWS
# Each Liberty corner and each mode's constraints are written in a session of their own.
export VIEWS = $(BUILD)/views
MODES = func shift
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/9_final.odb $(BUILD)/hash/views
	@mkdir -p $(VIEWS) $(LOGS)
	IN=$< CORNER=$* $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOGS)/views_$*.log 2>&1

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/9_final.odb $(BUILD)/hash/views
	@mkdir -p $(VIEWS) $(LOGS)
	IN=$< CORNER=slow MODE=$* $(OPENROAD) $(FLOW_DIR)/views.tcl > $(LOGS)/views_$*.log 2>&1

# The netlist is written in the slow model's session.
$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN)_slow.lib ;

# Scan chains in shift order, traced on the hand-off netlist.
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$(VIEWS)/$(DESIGN)_scan_chains.txt: $(VIEWS)/$(DESIGN).v $(FLOW_DIR)/scan_chains.py $(SHIFT_SDC)
	@mkdir -p $(LOGS)
	python3 $(FLOW_DIR)/scan_chains.py $< $(CELL_MODELS) $(SHIFT_SDC) $@ 2>&1 | tee $(LOGS)/views_scan_chains.log

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_global_place.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco.odb
sram-clock: $(BUILD)/8_sram_clock.odb
shift-eco: $(BUILD)/8_shift_eco.odb
gds: $(BUILD)/9_final.odb
views: $(foreach corner,slow fast,$(VIEWS)/$(DESIGN)_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(VIEWS)/$(DESIGN)_scan_chains.txt
	@ls $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v _slow.spef _fast.spef)

# Routed layout picture for the run records.
picture: $(BUILD)/9_final.odb
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $(BUILD)/9_final.gds $(BUILD)/routed.png

# Cell counts by unit, from a run that keeps the hierarchy.
units:
	@mkdir -p $(REPORTS) $(LOGS)
	TMPDIR=/tmp UNITS="evm_fft evm_frame_buffer evm_estimator evm_tracker evm_bin_lane evm_sequencer evm_regs" \
	  yosys -c $(FLOW_DIR)/synth.tcl > $(LOGS)/units.log
	@sed -n '/design hierarchy/,$$p' $(REPORTS)/units.txt | head -20

# CHECKS
FLOORPLAN_ODB ?= $(BUILD)/5_global_place.odb

# The database is read as it stands, so make global-place comes first.
check-floorplan:
	@mkdir -p $(LOGS)
	ODB=$(FLOORPLAN_ODB) $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Worst slack of the port paths of each pin group, with estimated wires.
PORT_ODB ?= $(BUILD)/5_global_place.odb
port-slack:
	ODB=$(PORT_ODB) $(OPENROAD) $(FLOW_DIR)/port_slack.tcl 2>&1 | grep -E "^(Ports|FLOW FAILED|Error)"

# Worst setup slack of each SRAM's read paths into its capture registers and of
# the paths from them onward, with estimated wires, or with the extracted wires
# of CAPTURE_SPEF's corners.
CAPTURE_ODB ?= $(BUILD)/5_global_place.odb
capture-slack:
	ODB=$(CAPTURE_ODB) $(if $(CAPTURE_SPEF),SPEF=$(CAPTURE_SPEF)) $(OPENROAD) $(FLOW_DIR)/capture_slack.tcl 2>&1 | grep -E "^(Capture|FLOW FAILED|Error)"

# Worst paths of the final database with its extracted wires, one corner a session,
# or the path between the cells named in WORST_FROM and WORST_TO in the environment.
WORST_ODB ?= $(BUILD)/9_final.odb
WORST_CORNER ?= slow
WORST_MODE ?= func
worst-path:
	@mkdir -p $(REPORTS)
	ODB=$(WORST_ODB) CORNER=$(WORST_CORNER) MODE=$(WORST_MODE) CHECK=$(if $(filter slow,$(WORST_CORNER)),max,min) \
	  $(OPENROAD) $(FLOW_DIR)/worst_path.tcl > $(REPORTS)/worst_path_$(WORST_MODE)_$(WORST_CORNER).txt 2>&1; \
	status=$$?; grep -A2 "^Endpoint" $(REPORTS)/worst_path_$(WORST_MODE)_$(WORST_CORNER).txt | tail -n 1; exit $$status

ci-flow: global-place check-floorplan

ci:
	signoff run signoff/geneva_evm.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) check-antenna-cases
	$(MAKE) global-place
	signoff run signoff/geneva_evm.toml --early $(BUILD)/5_global_place.odb --out build/signoff/early
	$(MAKE) check-floorplan

# SIGN-OFF
# The release run compares its figures with the committed runs/signoff.csv. It
# runs with the own checks beside it, except the performance report, which reads
# its bench logs. Every check runs even when an earlier one fails, and the target
# fails if any did. The clone report's reference build comes first, because
# sign-off's faults check copies it.
SIGNOFF_CORES ?= 10
signoff: views clone-reference
	@mkdir -p $(LOGS)
	status=0; \
	signoff run signoff/geneva_evm.toml --release -j $(SIGNOFF_CORES) --out build/signoff/geneva_evm \
	  > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	for check in $(filter-out perf-report,$(OWN_CHECKS)); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_ODB=$(BUILD)/9_final.odb || status=1; \
	wait $$run || status=1; \
	grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)" $(LOGS)/signoff.log; \
	$(MAKE) --no-print-directory perf-report || status=1; \
	exit $$status

# After a change that moves the figures, the checks that give them write
# runs/signoff.csv anew, and the file is committed with the reason.
RECORD_CHECKS = design,bench,gatesim,size,placement,routing,power,slack,constrained,exceptions
record: gds
	@mkdir -p $(LOGS)
	signoff run signoff/geneva_evm.toml --record --only $(RECORD_CHECKS) -j $(SIGNOFF_CORES) \
	  --out build/signoff/record > $(LOGS)/signoff_record.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)" $(LOGS)/signoff_record.log; exit $$status

clean-flow:
	rm -rf $(BUILD)

include checks/checks.mk
