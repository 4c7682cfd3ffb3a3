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

.PHONY: kit synth floorplan pdn global_place place reports layout_png placement_picture ci-flow ci-checks \
        cts grt route finish signoff early clean FORCE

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
# Global placement, ACS guides and scan stitching
# ----------------------------------------------------------------------------
global_place: $(BUILD)/global_place.odb

$(BUILD)/global_place.hash: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/pdn.hash $(CONSTRAINTS) flow/scripts/global_place.tcl flow/scripts/guides.py flow/scripts/scan_stitch.py \
	    flow/scripts/fanout_tree.py flow/scripts/legalize.tcl

$(BUILD)/global_place.odb: $(BUILD)/global_place.hash
	$(call run_logged,global_place,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/pdn.odb ODB_OUT=$(BUILD)/global_place_free.odb $(OR_TCL) flow/scripts/global_place.tcl)
	$(call run_logged,guides,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_free.odb ODB_OUT=$(BUILD)/global_place_guided.odb $(OR_PYTHON) flow/scripts/guides.py)
	$(call run_logged,scan_stitch,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_guided.odb ODB_OUT=$(BUILD)/global_place_stitched.odb $(OR_PYTHON) flow/scripts/scan_stitch.py)
	$(call run_logged,fanout_tree,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_stitched.odb ODB_OUT=$(BUILD)/global_place_trees.odb $(OR_PYTHON) flow/scripts/fanout_tree.py)
	$(call run_logged,legalize,env SDC=constraints/flow.sdc ODB_IN=$(BUILD)/global_place_trees.odb ODB_OUT=$@ $(OR_TCL) flow/scripts/legalize.tcl)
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

placement_picture: $(BUILD)/place.odb flow/scripts/placement_picture.py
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
# Later stages
# ----------------------------------------------------------------------------
cts grt route finish:
	@echo "$@: no script yet; the stage reads $(BUILD)/place.odb and writes $(BUILD)/$@.odb"
	@exit 1

signoff:
	@test -f signoff/cecina_tcr.toml || { echo "signoff: signoff/cecina_tcr.toml is missing"; exit 1; }
	signoff run signoff/cecina_tcr.toml

early: $(BUILD)/place.odb
	@test -f signoff/cecina_tcr.toml || { echo "early: signoff/cecina_tcr.toml is missing"; exit 1; }
	signoff run signoff/cecina_tcr.toml --early $(BUILD)/place.odb

clean:
	rm -rf $(BUILD)

FORCE:
include verification.mk
