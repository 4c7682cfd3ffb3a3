# ----------------------------------------------------------------------------
# Makefile  Cecina-TCR implementation flow
# ----------------------------------------------------------------------------
SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DEFAULT_GOAL  := place

TOP            ?= cecina_tcr
DESIGN_JSON    ?= design.json
BUILD          ?= build/flow
PYTHON         ?= python3
OPENROAD       ?= openroad
YOSYS          ?= yosys
CELL_AREA_UM2  ?=

export PDK_ROOT   ?= /opt/pdk
export FLOW_HOME  ?= /opt/orfs/flow
export TOP
export BUILD_DIR  := $(BUILD)
export KIT_DIR    := $(BUILD)/kit
export CELL_AREA_UM2
export PYTHONDONTWRITEBYTECODE := 1

LOGS           := $(BUILD)/logs
STAMP          := $(PYTHON) flow/scripts/stamp.py
OR_TCL         := $(OPENROAD) -no_splash -exit
OR_PYTHON      := $(OPENROAD) -no_splash -python -exit
RTL_FILES       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CLOCK_PERIOD_PS = 12218

COMMON_INPUTS  := flow/settings.tcl flow/margins.tcl flow/rc/layer_rc.tcl flow/scripts/load.tcl \
                  flow/scripts/session.py $(wildcard flow/cells/*.txt)
CONSTRAINTS    := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# A stage runs again only when the hash of its inputs' content changes.
define run_logged
	@mkdir -p $(LOGS)
	@echo "[$(1)] $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "[$(1)] failed, see $(LOGS)/$(1).log"; exit 1; }
endef

.PHONY: kit synth floorplan pdn global_place place reports layout_png placement_picture clock_picture routed_picture ci-flow ci-checks \
        cts grt route eco skew finish signoff signoff-run early clean FORCE

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------
kit: $(KIT_DIR)/setup_kit.log

$(BUILD)/kit.hash: FORCE
	@$(STAMP) $@ flow/scripts/setup_kit.py =$(PDK_ROOT) =$(FLOW_HOME)

$(KIT_DIR)/setup_kit.log: $(BUILD)/kit.hash
	$(call run_logged,kit,$(PYTHON) flow/scripts/setup_kit.py $(KIT_DIR))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: $(KIT_DIR)/setup_kit.log FORCE
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(BUILD)/kit.hash flow/settings.tcl flow/scripts/synth.tcl \
	    flow/scripts/abc_delay.script flow/scripts/unit_report.py flow/scripts/file_list.py \
	    flow/cells/dont_use.txt flow/cells/synth_dont_use.txt =$(CLOCK_PERIOD_PS)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@$(PYTHON) flow/scripts/file_list.py $(DESIGN_JSON) > $(BUILD)/synth_files.txt
	$(call run_logged,synth,env CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/scripts/synth.tcl)
	@$(PYTHON) flow/scripts/unit_report.py $(BUILD)/synth_units.json $(BUILD)/synth_stat.json $(TOP) 2 | tee $(BUILD)/synth_units.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan swap
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.hash $(COMMON_INPUTS) flow/scripts/floorplan.py flow/scripts/tracks.tcl \
	    flow/scripts/scan_swap.py =$(CELL_AREA_UM2)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_logged,floorplan,env ODB_OUT=$(BUILD)/floorplan_macros.odb $(OR_PYTHON) flow/scripts/floorplan.py)
	$(call run_logged,scan_swap,env ODB_IN=$(BUILD)/floorplan_macros.odb ODB_OUT=$@ $(OR_PYTHON) flow/scripts/scan_swap.py)
	@cat $(BUILD)/floorplan.rpt

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.hash flow/scripts/pdn.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run_logged,pdn,env ODB_IN=$(BUILD)/floorplan.odb ODB_OUT=$@ $(OR_TCL) flow/scripts/pdn.tcl)

# ----------------------------------------------------------------------------
# Global placement, SRAM read registers and scan stitching
# ----------------------------------------------------------------------------
global_place: $(BUILD)/global_place.odb

$(BUILD)/global_place.hash: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.hash $(CONSTRAINTS) flow/scripts/fences.py flow/scripts/global_place.tcl flow/scripts/release_fences.py flow/scripts/config_registers.py flow/scripts/sram_registers.py flow/scripts/scan_stitch.py \
	    flow/scripts/fanout_tree.py flow/scripts/clear_macros.py flow/scripts/legalize.tcl

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call run_logged,fences,env ODB_IN=$(BUILD)/pdn.odb ODB_OUT=$(BUILD)/global_place_fenced.odb $(OR_PYTHON) flow/scripts/fences.py)
	$(call run_logged,global_place,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_fenced.odb ODB_OUT=$(BUILD)/global_place_free.odb $(OR_TCL) flow/scripts/global_place.tcl)
	$(call run_logged,release_fences,env ODB_IN=$(BUILD)/global_place_free.odb ODB_OUT=$(BUILD)/global_place_released.odb $(OR_PYTHON) flow/scripts/release_fences.py)
	$(call run_logged,config_registers,env ODB_IN=$(BUILD)/global_place_released.odb ODB_OUT=$(BUILD)/global_place_configured.odb $(OR_PYTHON) flow/scripts/config_registers.py)
	$(call run_logged,sram_registers,env ODB_IN=$(BUILD)/global_place_configured.odb ODB_OUT=$(BUILD)/global_place_registers.odb $(OR_PYTHON) flow/scripts/sram_registers.py)
	$(call run_logged,scan_stitch,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_registers.odb ODB_OUT=$(BUILD)/global_place_stitched.odb $(OR_PYTHON) flow/scripts/scan_stitch.py)
	$(call run_logged,fanout_tree,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_stitched.odb ODB_OUT=$(BUILD)/global_place_trees.odb $(OR_PYTHON) flow/scripts/fanout_tree.py)
	$(call run_logged,clear_macros,env ODB_IN=$(BUILD)/global_place_trees.odb ODB_OUT=$(BUILD)/global_place_cleared.odb $(OR_PYTHON) flow/scripts/clear_macros.py)
	$(call run_logged,legalize,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_cleared.odb ODB_OUT=$@ $(OR_TCL) flow/scripts/legalize.tcl)
	@cat $(BUILD)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place.odb reports

$(BUILD)/place.hash: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_place.hash $(CONSTRAINTS) flow/scripts/place.tcl

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run_logged,place,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place.odb ODB_OUT=$@ $(OR_TCL) flow/scripts/place.tcl)

reports: $(BUILD)/place_wns.rpt

$(BUILD)/place_wns.rpt: $(BUILD)/place.odb flow/scripts/reports.tcl flow/scripts/place_report.py $(CONSTRAINTS)
	$(call run_logged,reports,env SDC=constraints/func.sdc ODB_IN=$(BUILD)/place.odb REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/reports.tcl)
	$(call run_logged,place_report,env ODB_IN=$(BUILD)/place.odb $(OR_PYTHON) flow/scripts/place_report.py)
	@cat $(BUILD)/place_wns.rpt $(BUILD)/place_groups.rpt $(BUILD)/place_density.rpt

layout_png: $(BUILD)/layout.png

clock_picture:
	@test -f $(BUILD)/cts.odb || { echo "clock_picture: $(BUILD)/cts.odb is missing"; exit 1; }
	$(call run_logged,clock_picture,$(OR_PYTHON) flow/scripts/clock_picture.py $(BUILD)/cts.odb doc/images/cecina_tcr_clock.png)

# The pictures read a stage's database as it stands and run no stage.
routed_picture:
	@test -f $(BUILD)/final.def || { echo "routed_picture: $(BUILD)/final.def is missing"; exit 1; }
	$(call run_logged,routed_picture,$${PYTHON_EXE:-python3} flow/scripts/routed_picture.py $(BUILD)/final.def doc/images/cecina_tcr_routed.png)

placement_picture:
	@test -f $(BUILD)/place.odb || { echo "placement_picture: $(BUILD)/place.odb is missing"; exit 1; }
	$(call run_logged,placement_picture,$(OR_PYTHON) flow/scripts/placement_picture.py $(BUILD)/place.odb doc/images/cecina_tcr_placed.png)

$(BUILD)/layout.png: $(BUILD)/place.odb flow/scripts/layout_png.py
	$(call run_logged,layout_def,$(OR_TCL) -db $(BUILD)/place.odb flow/scripts/write_def.tcl)
	$(call run_logged,layout_png,$${PYTHON_EXE:-python3} flow/scripts/layout_png.py $(BUILD)/place.def $@)

# ----------------------------------------------------------------------------
# CI: the flow through global placement, then its checks
# ----------------------------------------------------------------------------
ci-flow: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory ci-checks

ci-checks:
	$(call run_logged,ci_func,env CHECK_SDC=constraints/func.sdc ODB_IN=$(BUILD)/global_place.odb $(OR_TCL) flow/scripts/ci_check.tcl)
	$(call run_logged,ci_scan_shift,env CHECK_SDC=constraints/scan_shift.sdc ODB_IN=$(BUILD)/global_place.odb $(OR_TCL) flow/scripts/ci_check.tcl)
	$(call run_logged,ci_floorplan,env ODB_IN=$(BUILD)/global_place.odb $(OR_PYTHON) scripts/check_floorplan.py)
	@grep -h "^ci_check:\|^check_floorplan:\|^note:" $(LOGS)/ci_func.log $(LOGS)/ci_scan_shift.log $(LOGS)/ci_floorplan.log

# ----------------------------------------------------------------------------
# Flow checks beyond sign-off
# ----------------------------------------------------------------------------
CHECKS        ?= build/flowchecks
CHECK_PLACE   ?= $(BUILD)/place.odb
CHECK_CTS     ?= $(BUILD)/cts.odb
CHECK_GRT     ?= $(BUILD)/grt.odb
CHECK_FINAL   ?= $(BUILD)/final.odb
CHECK_FLOORPLAN ?= $(BUILD)/floorplan.odb
SIGNOFF_STA   ?= build/signoff/$(TOP)/timing/func/ss_100C_1v60/sta.tsv
CHECK_LOGS    := $(CHECKS)/logs
CHECK_CASES   := $(CHECKS)/cases
CHECK_SDC     := SDC=constraints/func.sdc REPORT_DIR=$(CHECKS)
CHECK_SPEF    := SPEF_MAX=$(CHECKS)/rcx_max.spef SPEF_MIN=$(CHECKS)/rcx_min.spef
CHECK_SLACK   := SLACK_PLACE=$(CHECKS)/slack_place.tsv SLACK_CTS=$(CHECKS)/slack_cts.tsv \
                 SLACK_GRT=$(CHECKS)/slack_grt.tsv SLACK_FINAL=$(CHECKS)/slack_final.tsv

.PHONY: flow-checks flow-checks-bad

# A check or step that fails is recorded and the next one still runs.
define flow_check
	@echo "[$(1)]"
	@if $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	verdict=$$(grep -h "^check_[a-z_]*: \(PASS\|FAIL\)" $(CHECK_LOGS)/$(1).log | tail -1 || true); \
	if [ $$status -ne 0 ]; then reason=$$(tail -n 1 $(CHECK_LOGS)/$(1).log); \
	    verdict="$${verdict:-$(1): FAIL, exit $$status, $$reason}"; verdict="$${verdict/: PASS/: FAIL}"; fi; \
	echo "$${verdict:-$(1): FAIL, no verdict in $(CHECK_LOGS)/$(1).log}" | tee -a $(CHECK_LOGS)/verdicts.txt
endef

define flow_step
	@echo "[$(1)]"
	@$(2) > $(CHECK_LOGS)/$(1).log 2>&1 || \
	    echo "$(1): FAIL, $$(tail -n 1 $(CHECK_LOGS)/$(1).log)" | tee -a $(CHECK_LOGS)/verdicts.txt
endef

# expect_failure NAME,PATTERN,COMMAND: the check must exit non-zero and print PATTERN.
define expect_failure
	@if $(3) > $(CHECK_CASES)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	if [ $$status -ne 0 ] && grep -q -- "$(2)" $(CHECK_CASES)/$(1).log; then \
	    echo "pass  $(1): $$(grep -m1 -- '^check_' $(CHECK_CASES)/$(1).log)"; \
	else echo "FAIL  $(1): exit $$status, no line matching '$(2)' in $(CHECK_CASES)/$(1).log" \
	    | tee -a $(CHECK_CASES)/unexpected.txt; fi
endef

flow-checks:
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(CHECK_LOGS)/verdicts.txt $(CHECKS)/slack_*.tsv $(CHECKS)/rcx_*.spef
	$(call flow_check,utilization,env FLOORPLAN_ODB=$(CHECK_FLOORPLAN) ODB_IN=$(CHECK_FINAL) $(CHECK_SDC) $(OR_PYTHON) scripts/check_utilization.py)
	$(call flow_check,scan_chains,env ODB_IN=$(CHECK_FINAL) $(CHECK_SDC) $(OR_PYTHON) scripts/check_scan_chains.py)
	$(call flow_step,slack_place,env ODB_IN=$(CHECK_PLACE) STAGE=place OUT=$(CHECKS)/slack_place.tsv $(CHECK_SDC) $(OR_TCL) scripts/check_endpoint_slack.tcl)
	$(call flow_step,slack_cts,env ODB_IN=$(CHECK_CTS) STAGE=cts OUT=$(CHECKS)/slack_cts.tsv $(CHECK_SDC) $(OR_TCL) scripts/check_endpoint_slack.tcl)
	$(call flow_step,slack_grt,env ODB_IN=$(CHECK_GRT) STAGE=grt OUT=$(CHECKS)/slack_grt.tsv $(CHECK_SDC) $(OR_TCL) scripts/check_endpoint_slack.tcl)
	$(call flow_step,slack_final,env ODB_IN=$(CHECK_FINAL) STAGE=final OUT=$(CHECKS)/slack_final.tsv $(CHECK_SPEF) $(CHECK_SDC) $(OR_TCL) scripts/check_endpoint_slack.tcl)
	$(call flow_check,clock_skew_cts,env ODB_IN=$(CHECK_CTS) STAGE=cts $(CHECK_SDC) $(OR_TCL) scripts/check_clock_skew.tcl)
	$(call flow_check,clock_skew_final,env ODB_IN=$(CHECK_FINAL) STAGE=final $(CHECK_SPEF) $(CHECK_SDC) $(OR_TCL) scripts/check_clock_skew.tcl)
	$(call flow_check,rc_fit,env GRT_ODB=$(CHECK_GRT) ROUTE_ODB=$(CHECK_FINAL) $(CHECK_SPEF) $(CHECK_SLACK) $(CHECK_SDC) $(OR_PYTHON) scripts/check_rc_fit.py)
	$(call flow_check,margins,env $(CHECK_SLACK) SIGNOFF_STA=$(SIGNOFF_STA) $(CHECK_SDC) $(PYTHON) scripts/check_margins.py)
	@passed=$$(grep -c ": PASS" $(CHECK_LOGS)/verdicts.txt || true); failed=$$(grep -vc ": PASS" $(CHECK_LOGS)/verdicts.txt || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The RC and margin cases reuse the extraction and slack tables of the last
# flow-checks run, so that run must come first.
flow-checks-bad:
	@mkdir -p $(CHECK_CASES) && rm -f $(CHECK_CASES)/unexpected.txt
	@for case in crowded_decoder unbalanced_chains late_register small_core files; do \
	    source=$$(case $$case in late_register) echo $(CHECK_CTS);; small_core) echo $(CHECK_FLOORPLAN);; \
	        *) echo $(CHECK_PLACE);; esac); \
	    env CASE=$$case ODB_IN=$$source CASE_DIR=$(CHECK_CASES) SPEF_IN=$(CHECKS)/rcx_max.spef SLACK_GRT_IN=$(CHECKS)/slack_grt.tsv \
	        $(OR_PYTHON) tests/cases/make_flow_check_cases.py \
	        > $(CHECK_CASES)/make_$$case.log 2>&1 || echo "could not make $$case, see $(CHECK_CASES)/make_$$case.log"; \
	done
	$(call expect_failure,utilization,decoder core [0-9.]*% over,env FLOORPLAN_ODB=$(CHECK_FLOORPLAN) ODB_IN=$(CHECK_CASES)/crowded_decoder.odb REPORT_DIR=$(CHECK_CASES) $(OR_PYTHON) scripts/check_utilization.py)
	$(call expect_failure,utilization_floorplan,at the floorplan [0-9.]*% is not,env FLOORPLAN_ODB=$(CHECK_CASES)/small_core.odb ODB_IN=$(CHECK_FINAL) REPORT_DIR=$(CHECK_CASES) $(OR_PYTHON) scripts/check_utilization.py)
	$(call expect_failure,scan_chains,check_scan_chains: FAIL .* spread,env ODB_IN=$(CHECK_CASES)/unbalanced_chains.odb REPORT_DIR=$(CHECK_CASES) $(OR_PYTHON) scripts/check_scan_chains.py)
	$(call expect_failure,clock_skew,error: ss sink skew,env ODB_IN=$(CHECK_CASES)/late_register.odb STAGE=late_register SDC=constraints/func.sdc REPORT_DIR=$(CHECK_CASES) $(OR_TCL) scripts/check_clock_skew.tcl)
	$(call expect_failure,rc_fit,error: slow met[1-4] C,env GRT_ODB=$(CHECK_GRT) ROUTE_ODB=$(CHECK_FINAL) LAYER_RC=$(CHECK_CASES)/layer_rc_heavy.tcl $(CHECK_SPEF) $(CHECK_SLACK) REPORT_DIR=$(CHECK_CASES) $(OR_PYTHON) scripts/check_rc_fit.py)
	$(call expect_failure,rc_fit_shares,gives no slow share for met1,env GRT_ODB=$(CHECK_GRT) ROUTE_ODB=$(CHECK_FINAL) $(CHECK_SPEF) $(CHECK_SLACK) SLACK_GRT=$(CHECK_CASES)/slack_grt_no_met1.tsv REPORT_DIR=$(CHECK_CASES) $(OR_PYTHON) scripts/check_rc_fit.py)
	$(call expect_failure,margins,check_margins: FAIL .* [1-9][0-9]* better,env $(CHECK_SLACK) SIGNOFF_STA=$(SIGNOFF_STA) MARGINS=$(CHECK_CASES)/margins_negative.tcl REPORT_DIR=$(CHECK_CASES) $(PYTHON) scripts/check_margins.py)
	$(call expect_failure,annotation,incomplete extraction,env ODB_IN=$(CHECK_FINAL) STAGE=final SPEF_MAX=$(CHECK_CASES)/rcx_max_cut.spef SPEF_MIN=$(CHECKS)/rcx_min.spef SDC=constraints/func.sdc REPORT_DIR=$(CHECK_CASES) $(OR_TCL) scripts/check_clock_skew.tcl)
	@if [ -s $(CHECK_CASES)/unexpected.txt ]; then echo "flow-checks-bad: $$(wc -l < $(CHECK_CASES)/unexpected.txt) checks did not fail as expected"; exit 1; fi
	@echo "flow-checks-bad: every check failed on its bad input"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts.odb

$(BUILD)/cts.hash: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $(BUILD)/place.hash flow/scripts/cts.tcl flow/scripts/stage_procs.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run_logged,cts,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/place.odb ODB_OUT=$@ REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/cts.tcl)
	@cat $(BUILD)/cts_timing.rpt

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
grt: $(BUILD)/grt.odb

$(BUILD)/grt.hash: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.hash flow/scripts/grt.tcl flow/scripts/stage_procs.tcl

$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(call run_logged,grt,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/cts.odb ODB_OUT=$@ REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/grt.tcl)
	@cat $(BUILD)/grt_timing.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route: $(BUILD)/route.odb

$(BUILD)/route.hash: $(BUILD)/grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/grt.hash flow/scripts/route.tcl

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run_logged,route,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/grt.odb ODB_OUT=$@ REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/route.tcl)
	@cat $(BUILD)/route.rpt

# ----------------------------------------------------------------------------
# Timing repair on the routed block
# ----------------------------------------------------------------------------
eco: $(BUILD)/eco.odb

# ECO_REPAIR=0 passes the routed database through unrepaired, for a run that
# must reach sign-off sooner; the run's record says so. ECO_THREADS replaces
# the stage's ten threads for a side run, and is hashed, because the router's
# result changes with the count. flow/scripts/eco_rounds.sh routes the
# repaired block, in up to ECO_ROUTE_SESSIONS sessions, and then runs up to
# ECO_ELECTRICAL_ROUNDS rounds of extraction, sizing and route on what the
# route laid. Five rounds: run 026's three all routed, so that no round
# judged the third's route, which left 3 setup endpoints and 3 slew pins.
ECO_REPAIR    ?= 1
ECO_THREADS   ?=
export ECO_ROUTE_SESSIONS    := 4
export ECO_ELECTRICAL_ROUNDS := 5

$(BUILD)/eco.hash: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $(BUILD)/route.hash flow/scripts/eco.tcl flow/scripts/eco_rounds.sh flow/scripts/stage_procs.tcl \
	    =$(ECO_REPAIR) =$(ECO_THREADS) =$(ECO_ELECTRICAL_ROUNDS)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
ifeq ($(ECO_REPAIR),0)
	@echo "[eco] ECO_REPAIR=0: the routed database is passed on unrepaired"
	cp $(BUILD)/route.odb $@
else
	$(call run_logged,eco_extract,env ECO_STEP=extract ODB_IN=$(BUILD)/route.odb REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/eco.tcl)
	$(call run_logged,eco_repair,env ECO_STEP=repair SDC=constraints/flow.sdc ODB_IN=$(BUILD)/route.odb ODB_OUT=$(BUILD)/eco_repaired.odb REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/eco.tcl)
	$(call run_logged,eco_scan_hold,env ECO_STEP=scan_hold SDC=constraints/scan_shift.sdc ODB_IN=$(BUILD)/eco_repaired.odb ODB_OUT=$(BUILD)/eco_scan.odb REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/eco.tcl)
	@env OR_TCL="$(OR_TCL)" LOGS=$(LOGS) flow/scripts/eco_rounds.sh $(BUILD)/eco_scan.odb $@
	@cat $(BUILD)/eco_timing_before.rpt $(BUILD)/eco.rpt
endif

# ----------------------------------------------------------------------------
# Registers above the clock tree's leaves
# ----------------------------------------------------------------------------
# flow/scripts/skew_eco.tcl moves a register that the tree left on a net
# above the leaves to the nearest leaf below it, and the ECO's route session
# lays the changed nets and the trunks again, in up to ECO_ROUTE_SESSIONS
# sessions. With no such register the ECO's database passes on unchanged.
skew: $(BUILD)/skew.odb

$(BUILD)/skew.hash: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.hash flow/scripts/skew_eco.tcl flow/scripts/eco.tcl flow/scripts/stage_procs.tcl

$(BUILD)/skew.odb: $(BUILD)/skew.hash
	@rm -rf $(BUILD)/skew && mkdir -p $(BUILD)/skew $(LOGS)
	@echo "[skew] see $(LOGS)/skew_eco.log and $(LOGS)/skew_route.log"
	@status=0; env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/eco.odb ODB_OUT=$(BUILD)/skew_edit.odb REPORT_DIR=$(BUILD) \
	    $(OR_TCL) flow/scripts/skew_eco.tcl > $(LOGS)/skew_eco.log 2>&1 || status=$$?; \
	if [ $$status -eq 5 ]; then tail -1 $(LOGS)/skew_eco.log; cp $(BUILD)/eco.odb $@; exit 0; fi; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/skew_eco.log; exit 1; fi; \
	grep "^skew_eco:" $(LOGS)/skew_eco.log; \
	odb=$(BUILD)/skew_edit.odb; : > $(LOGS)/skew_route.log; \
	for session in $$(seq $(ECO_ROUTE_SESSIONS)); do \
	    status=0; \
	    env ECO_STEP=route ECO_ROUTE_SESSION=$$session SDC=constraints/flow.sdc ODB_IN=$$odb ODB_OUT=$@ \
	        REPORT_DIR=$(BUILD)/skew $(OR_TCL) flow/scripts/eco.tcl >> $(LOGS)/skew_route.log 2>&1 || status=$$?; \
	    [ $$status -eq 3 ] || break; \
	    odb=$(BUILD)/eco_retry.odb; \
	done; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/skew_route.log; rm -f $@; exit 1; fi
	@cat $(BUILD)/skew_eco.rpt; if [ -f $(BUILD)/skew/eco.rpt ]; then cat $(BUILD)/skew/eco.rpt; fi

# ----------------------------------------------------------------------------
# Final database, parasitics and GDS
# ----------------------------------------------------------------------------
finish: $(BUILD)/final.gds

$(BUILD)/finish.hash: $(BUILD)/skew.odb FORCE
	@$(STAMP) $@ $(BUILD)/skew.hash flow/scripts/finish.tcl flow/scripts/stage_procs.tcl flow/scripts/gds.py

$(BUILD)/final.gds: $(BUILD)/finish.hash
	$(call run_logged,finish,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/skew.odb ODB_OUT=$(BUILD)/final.odb REPORT_DIR=$(BUILD) $(OR_TCL) flow/scripts/finish.tcl)
	$(call run_logged,gds,$${PYTHON_EXE:-python3} flow/scripts/gds.py $(BUILD)/final.def $@)
	@cat $(BUILD)/final_timing.rpt
	@tail -1 $(LOGS)/gds.log

# The whole sign-off from this checkout: every stage to GDS, the sign-off
# command, then the project's own checks on the same databases. Each part
# runs even when an earlier one fails, and the last line counts them.
SIGNOFF_STEPS ?= signoff-run flow-checks scan-flush four-state views views-check

signoff: $(BUILD)/final.gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step SCAN_DB=$(BUILD)/final.odb; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A whole run records its figures in runs/signoff.csv, which is committed.
SIGNOFF_FLAGS ?= --record

signoff-run:
	@test -f signoff/cecina_tcr.toml || { echo "signoff: signoff/cecina_tcr.toml is missing"; exit 1; }
	signoff run signoff/cecina_tcr.toml $(SIGNOFF_FLAGS)

early: $(BUILD)/place.odb
	@test -f signoff/cecina_tcr.toml || { echo "early: signoff/cecina_tcr.toml is missing"; exit 1; }
	signoff run signoff/cecina_tcr.toml --early $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)

FORCE:
include verification.mk
include views.mk
