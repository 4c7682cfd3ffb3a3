# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the final block and their checks
# ----------------------------------------------------------------------------
VIEWS          ?= $(BUILD)/views
VIEWS_THREADS  ?= 1
VIEW_CORNERS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES     := func scan_shift
VIEW_LOGS      := $(VIEWS)/logs
VIEW_WORK      := $(VIEWS)/work
VIEW_ODB       := $(BUILD)/final.odb
MODEL_SDC      := $(VIEW_WORK)/model_func.sdc

VIEW_LIBS      := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_SDCS      := $(foreach mode,$(VIEW_MODES) common,$(VIEWS)/sdc/$(mode).sdc)
VIEW_NETLISTS  := $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pwr.v
VIEW_FILES     := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

VIEW_ENV       := env ODB_IN=$(VIEW_ODB) VIEWS=$(VIEWS) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views views-check views-bad integration-pins

define views_logged
	@mkdir -p $(VIEW_LOGS)
	@echo "[views $(1)]"
	@$(2) > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1).log; echo "[views $(1)] failed, see $(VIEW_LOGS)/$(1).log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The views come from the database that finish wrote; make views runs no
# stage of the flow, so run it after make finish. Use -j3 for the sessions.
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{printf "%12d  %s\n", $$5, $$NF}'

$(VIEWS)/$(TOP).gds: $(VIEW_ODB)
	@test -f $(BUILD)/final.gds || { echo "views: $(BUILD)/final.gds is missing"; exit 1; }
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@

$(VIEWS)/$(TOP).lef: $(VIEW_ODB) flow/scripts/views_lef.py
	$(call views_logged,lef,$(VIEW_ENV) LEF_OUT=$@ $(OR_PYTHON) flow/scripts/views_lef.py)

$(VIEW_NETLISTS) &: $(VIEW_ODB) flow/scripts/views_netlist.tcl
	$(call views_logged,netlist,$(VIEW_ENV) $(OR_TCL) flow/scripts/views_netlist.tcl)

# ----------------------------------------------------------------------------
# Parasitics: the flow's extraction at ss and ff, nominal rules at tt
# ----------------------------------------------------------------------------
$(VIEWS)/$(TOP)_ss_100C_1v60.spef: $(BUILD)/final_slow.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_ff_n40C_1v95.spef: $(BUILD)/final_fast.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_tt_025C_1v80.spef: $(VIEW_ODB) flow/scripts/views_extract.tcl
	$(call views_logged,extract_tt,$(VIEW_ENV) SPEF_OUT=$@ $(OR_TCL) flow/scripts/views_extract.tcl)

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------
$(MODEL_SDC): constraints/func.sdc constraints/common.sdc flow/scripts/views_sdc.py
	@mkdir -p $(VIEW_WORK)
	$(PYTHON) flow/scripts/views_sdc.py constraints/func.sdc $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) $(VIEW_ODB) flow/scripts/views_liberty.tcl
	$(call views_logged,liberty_$*,$(VIEW_ENV) CORNER=$* SPEF=$< MODEL_SDC=$(MODEL_SDC) LIB_OUT=$@ $(OR_TCL) flow/scripts/views_liberty.tcl)

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# Shipped as written, not through write_sdc: the port budgets count from the
# register nearest the mean clock arrival, which at_mean_arrival finds in
# whatever layout and corner the reader has loaded, and write_sdc would fix
# one corner's register and drop the reasons written beside each exception.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)/sdc
	cp $< $@

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------
VIEW_CHECKS    := $(VIEWS)/checks
VIEW_BAD       := $(VIEWS)/bad
VIEW_TABLES    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/block_$(corner).tsv)
VIEW_NETLIST   := NETLIST=$(VIEWS)/$(TOP).v NETLIST_PWR=$(VIEWS)/$(TOP)_pwr.v

# Every check prints one verdict line per view; a check that prints none or
# exits non-zero without a FAIL line fails.
define views_check
	@echo "[views-check $(1)]"
	@if ( $(2) ) > $(VIEW_CHECKS)/logs/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	verdicts=$$(grep -h "^check_views_[A-Za-z0-9_]*: \(PASS\|FAIL\)" $(VIEW_CHECKS)/logs/$(1).log || true); \
	if [ -z "$$verdicts" ]; then \
	    verdicts="check_views_$(1): FAIL, exit $$status, no verdict in $(VIEW_CHECKS)/logs/$(1).log"; \
	elif [ $$status -ne 0 ] && ! grep -q ": FAIL" <<< "$$verdicts"; then \
	    verdicts="$$verdicts"$$'\n'"check_views_$(1): FAIL, exit $$status, $$(tail -n 1 $(VIEW_CHECKS)/logs/$(1).log)"; fi; \
	echo "$$verdicts" | tee -a $(VIEW_CHECKS)/logs/verdicts.txt
endef

# view_liberty LIB,DIR,CORNER: the model in a wrapper against the block's table.
view_liberty = $(PYTHON) scripts/check_views_liberty.py wrapper $(1) $(2)/wrapper_$(3).v && \
    env ROLE=model LIB=$(1) WRAPPER=$(2)/wrapper_$(3).v CLOCKS=$(VIEW_CHECKS)/block_$(3).tsv.clocks \
        PAIRS=$(VIEW_CHECKS)/block_$(3).tsv.pairs TABLE_OUT=$(2)/model_$(3).tsv sta -no_splash -exit scripts/check_views_liberty.tcl && \
    $(PYTHON) scripts/check_views_liberty.py compare $(3) $(1) $(VIEW_CHECKS)/block_$(3).tsv $(2)/model_$(3).tsv

# The block's own port timing, one session a corner; views-bad reuses it.
$(VIEW_CHECKS)/block_%.tsv: $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) $(VIEW_ODB) scripts/check_views_liberty.tcl
	@mkdir -p $(VIEW_CHECKS)/logs
	@echo "[views-check block timing at $*]"
	@$(VIEW_ENV) ROLE=block CORNER=$* SPEF=$< MODEL_SDC=$(MODEL_SDC) TABLE_OUT=$@ $(OR_TCL) scripts/check_views_liberty.tcl \
	    > $(VIEW_CHECKS)/logs/block_$*.log 2>&1 || echo "[views-check] block timing at $* failed, see $(VIEW_CHECKS)/logs/block_$*.log"

views-check: $(VIEW_FILES) $(VIEW_TABLES)
	@mkdir -p $(VIEW_CHECKS)/logs && rm -f $(VIEW_CHECKS)/logs/verdicts.txt
	$(call views_check,lef,$(VIEW_ENV) LEF=$(VIEWS)/$(TOP).lef $(VIEW_NETLIST) $(OR_PYTHON) scripts/check_views_lef.py)
	$(call views_check,netlist,$(VIEW_ENV) $(VIEW_NETLIST) $(OR_PYTHON) scripts/check_views_netlist.py)
	$(call views_check,def,$(PYTHON) scripts/check_views_layout.py def $(TOP) $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP)_pwr.v)
	$(call views_check,gds,$(PYTHON) scripts/check_views_layout.py gds $(TOP) $(VIEWS)/$(TOP).gds $(BUILD)/final.gds $(VIEWS)/$(TOP).def)
	$(call views_check,spef,$(PYTHON) scripts/check_views_spef.py $(TOP) $(VIEWS)/$(TOP).v $(VIEW_SPEFS))
	$(call views_check,sdc_func,$(VIEW_ENV) MODE=func SDC=$(VIEWS)/sdc/func.sdc $(OR_TCL) scripts/check_views_sdc.tcl)
	$(call views_check,sdc_scan_shift,$(VIEW_ENV) MODE=scan_shift SDC=$(VIEWS)/sdc/scan_shift.sdc $(OR_TCL) scripts/check_views_sdc.tcl)
	$(call views_check,liberty_ss_100C_1v60,$(call view_liberty,$(VIEWS)/$(TOP)_ss_100C_1v60.lib,$(VIEW_CHECKS),ss_100C_1v60))
	$(call views_check,liberty_tt_025C_1v80,$(call view_liberty,$(VIEWS)/$(TOP)_tt_025C_1v80.lib,$(VIEW_CHECKS),tt_025C_1v80))
	$(call views_check,liberty_ff_n40C_1v95,$(call view_liberty,$(VIEWS)/$(TOP)_ff_n40C_1v95.lib,$(VIEW_CHECKS),ff_n40C_1v95))
	@passed=$$(grep -c ": PASS" $(VIEW_CHECKS)/logs/verdicts.txt || true); failed=$$(grep -vc ": PASS" $(VIEW_CHECKS)/logs/verdicts.txt || true); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Each check on a bad input
# ----------------------------------------------------------------------------
# views_expect_failure NAME,PATTERN,COMMAND: the check must exit non-zero and print PATTERN.
define views_expect_failure
	@if ( $(3) ) > $(VIEW_BAD)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	if [ $$status -ne 0 ] && grep -q -- "$(2)" $(VIEW_BAD)/$(1).log; then \
	    echo "pass  $(1): $$(grep -m1 -- '$(2)' $(VIEW_BAD)/$(1).log | cut -c1-160)"; \
	else echo "FAIL  $(1): exit $$status, no line matching '$(2)' in $(VIEW_BAD)/$(1).log" \
	    | tee -a $(VIEW_BAD)/unexpected.txt; fi
endef

# The Liberty cases time the broken models against the block tables of
# views-check.
views-bad: $(VIEW_FILES) $(VIEW_TABLES)
	@mkdir -p $(VIEW_BAD) && rm -f $(VIEW_BAD)/unexpected.txt
	@$(PYTHON) tests/cases/make_bad_views.py $(TOP) $(VIEWS) $(VIEW_BAD) > $(VIEW_BAD)/make_bad_views.log 2>&1 \
	    || { tail -5 $(VIEW_BAD)/make_bad_views.log; echo "views-bad: could not make the bad inputs"; exit 1; }
	$(call views_expect_failure,lef_long_edge,error: pin smp_valid .* is not on the west or east edge,$(VIEW_ENV) LEF=$(VIEW_BAD)/long_edge.lef $(VIEW_NETLIST) $(OR_PYTHON) scripts/check_views_lef.py)
	$(call views_expect_failure,lef_dropped_pin,check_views_lef: FAIL .*missing from the LEF,$(VIEW_ENV) LEF=$(VIEW_BAD)/dropped_pin.lef $(VIEW_NETLIST) $(OR_PYTHON) scripts/check_views_lef.py)
	$(call views_expect_failure,lef_supply_met4,error: supply pin VGND has [0-9]* shapes off met5,$(VIEW_ENV) LEF=$(VIEW_BAD)/supply_met4.lef $(VIEW_NETLIST) $(OR_PYTHON) scripts/check_views_lef.py)
	$(call views_expect_failure,liberty_scaled,check_views_liberty_ss_100C_1v60: FAIL .*over the tolerance,$(call view_liberty,$(VIEW_BAD)/scaled_ss_100C_1v60.lib,$(VIEW_BAD),ss_100C_1v60))
	$(call views_expect_failure,liberty_wrong_corner,check_views_liberty_ff_n40C_1v95: FAIL .*not ff_n40C_1v95,$(call view_liberty,$(VIEWS)/$(TOP)_ss_100C_1v60.lib,$(VIEW_BAD),ff_n40C_1v95))
	$(call views_expect_failure,netlist_missing_port,check_views_netlist: FAIL .*missing,$(VIEW_ENV) NETLIST=$(VIEW_BAD)/missing_port.v NETLIST_PWR=$(VIEWS)/$(TOP)_pwr.v $(OR_PYTHON) scripts/check_views_netlist.py)
	$(call views_expect_failure,netlist_no_supplies,error: power netlist: port VPWR of the design is missing,$(VIEW_ENV) NETLIST=$(VIEWS)/$(TOP).v NETLIST_PWR=$(VIEWS)/$(TOP).v $(OR_PYTHON) scripts/check_views_netlist.py)
	$(call views_expect_failure,def_dropped_pin,check_views_def: FAIL .*has no DEF pin,$(PYTHON) scripts/check_views_layout.py def $(TOP) $(VIEW_BAD)/dropped_pin.def $(VIEWS)/$(TOP)_pwr.v)
	$(call views_expect_failure,gds_truncated,check_views_gds: FAIL,$(PYTHON) scripts/check_views_layout.py gds $(TOP) $(VIEW_BAD)/truncated.gds $(BUILD)/final.gds $(VIEWS)/$(TOP).def)
	$(call views_expect_failure,spef_cut,check_views_spef_ff_n40C_1v95: FAIL .*not annotated,$(PYTHON) scripts/check_views_spef.py $(TOP) $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss_100C_1v60.spef $(VIEWS)/$(TOP)_tt_025C_1v80.spef $(VIEW_BAD)/cut_ff_n40C_1v95.spef)
	$(call views_expect_failure,sdc_unconstrained,check_views_sdc_func: FAIL,$(VIEW_ENV) MODE=func SDC=$(VIEW_BAD)/sdc/func.sdc $(OR_TCL) scripts/check_views_sdc.tcl)
	@if [ -s $(VIEW_BAD)/unexpected.txt ]; then echo "views-bad: $$(wc -l < $(VIEW_BAD)/unexpected.txt) checks did not fail as expected"; exit 1; fi
	@echo "views-bad: every check failed on its bad input"

# ----------------------------------------------------------------------------
# Pin tables of the integration notes
# ----------------------------------------------------------------------------
VIEWS_LABEL    ?= $(BUILD)

integration-pins: $(VIEWS)/$(TOP).def flow/scripts/views_pin_table.py
	$(PYTHON) flow/scripts/views_pin_table.py $(VIEWS)/$(TOP).def doc/integration.rst "$(VIEWS_LABEL)"
