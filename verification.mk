# ----------------------------------------------------------------------------
# verification.mk  Testbench, unit benches, model check and CI
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/cecina_tcr.toml
UNIT_BUILD     ?= build/unit
KIT_CELLS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAMS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
VERILATOR_UNIT := verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
                  -DFUNCTIONAL -DUNIT_DELAY=

ENGINE_RTL  := $(addprefix rtl/,logmap_engine.sv branch_metric.sv branch_gamma.sv llr_correction.sv state_metric_unit.sv \
               acs.sv acs_candidate.sv boundary_store.sv window_lifo.sv llr_unit.sv max_star.sv)
DECODER_RTL := $(addprefix rtl/,decoder_control.sv tail_metrics.sv qpp_address.sv output_stage.sv code_estimator.sv \
               sram_symbol.sv sram_extrinsic.sv clock_gate.sv) $(ENGINE_RTL)
APB_RTL     := $(addprefix rtl/,reset_sync.sv bit_synchronizer.sv reset_capture.sv apb_slave.sv apb_core_port.sv register_file.sv)
FRONT_RTL   := $(addprefix rtl/,sample_input.sv carrier_nco.sv code_generator.sv correlator.sv correlator_bank.sv \
               acquisition_tracking.sv symbol_accumulator.sv symbol_writer.sv receiver_front_end.sv)

.PHONY: bench function unit unit-engine unit-decoder unit-apb unit-apb-bad unit-frontend unit-frontend-bad model-check early-ci ci-scan ci

# ----------------------------------------------------------------------------
# Top-level testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

early-ci: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit: unit-engine unit-decoder unit-apb unit-apb-bad unit-frontend unit-frontend-bad

# unit_run COMMAND,LOG,PASS: run a unit bench into LOG, show its result lines,
# and fail on a non-zero exit ($$fatal) or when the pass line PASS is missing.
define unit_run
$(1) > $(2) 2>&1 || { grep -E "PASS|FAIL" $(2); exit 1; }
grep -E "passed|PASS|FAIL|FIGURE" $(2)
@grep -qE "$(3)" $(2) || { echo "$(2): no pass line"; exit 1; }
endef

unit-engine:
	@mkdir -p $(UNIT_BUILD)/engine
	$(PYTHON) tests/unit/engine_vectors.py --out $(UNIT_BUILD)/engine/vectors
	$(VERILATOR_UNIT) --top-module logmap_engine_tb -Mdir $(UNIT_BUILD)/engine/obj tests/unit/logmap_engine_tb.sv $(ENGINE_RTL) > $(UNIT_BUILD)/engine/build.log
	$(call unit_run,$(UNIT_BUILD)/engine/obj/Vlogmap_engine_tb +vectors=$(UNIT_BUILD)/engine/vectors/noisy,$(UNIT_BUILD)/engine/run_noisy.log,^PASS: )
	$(call unit_run,$(UNIT_BUILD)/engine/obj/Vlogmap_engine_tb +vectors=$(UNIT_BUILD)/engine/vectors/clean,$(UNIT_BUILD)/engine/run_clean.log,^PASS: )
	$(call unit_run,$(UNIT_BUILD)/engine/obj/Vlogmap_engine_tb +vectors=$(UNIT_BUILD)/engine/vectors/strong,$(UNIT_BUILD)/engine/run_strong.log,^PASS: )

unit-decoder:
	@mkdir -p $(UNIT_BUILD)/decoder
	$(PYTHON) tests/unit/decoder_vectors.py --seed 7 --out $(UNIT_BUILD)/decoder/sequence.hex
	$(VERILATOR_UNIT) -Wno-MULTIDRIVEN --top-module decoder_tb -Mdir $(UNIT_BUILD)/decoder/obj tests/unit/decoder_tb.sv $(DECODER_RTL) \
	    $(KIT_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(KIT_SRAMS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	    $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v > $(UNIT_BUILD)/decoder/build.log
	$(call unit_run,$(UNIT_BUILD)/decoder/obj/Vdecoder_tb +vectors=$(UNIT_BUILD)/decoder/sequence.hex,$(UNIT_BUILD)/decoder/run.log,^DECODER_TB PASS$$)

unit-apb:
	@mkdir -p $(UNIT_BUILD)/apb
	$(VERILATOR_UNIT) --top-module apb_tb -Mdir $(UNIT_BUILD)/apb/obj tests/unit/apb_tb.sv $(APB_RTL) > $(UNIT_BUILD)/apb/build.log
	$(call unit_run,$(UNIT_BUILD)/apb/obj/Vapb_tb,$(UNIT_BUILD)/apb/run.log,^BENCH PASS$$)

# The bench on a core port that changes reg_wdata with a write enable high
# must fail on the monitor of the configuration writes' two cycles.
unit-apb-bad:
	@mkdir -p $(UNIT_BUILD)/apb_bad
	$(PYTHON) tests/cases/make_unheld_wdata.py --rtl rtl/apb_core_port.sv --out $(UNIT_BUILD)/apb_bad/apb_core_port.sv
	$(VERILATOR_UNIT) --top-module apb_tb -Mdir $(UNIT_BUILD)/apb_bad/obj tests/unit/apb_tb.sv \
	    $(filter-out rtl/apb_core_port.sv,$(APB_RTL)) $(UNIT_BUILD)/apb_bad/apb_core_port.sv > $(UNIT_BUILD)/apb_bad/build.log
	@if $(UNIT_BUILD)/apb_bad/obj/Vapb_tb > $(UNIT_BUILD)/apb_bad/run.log 2>&1; then \
	    echo "unit-apb-bad: the bench passed on a core port that changes reg_wdata"; exit 1; fi
	@grep -q "reg_wdata changed .* with a write enable high" $(UNIT_BUILD)/apb_bad/run.log \
	    || { echo "unit-apb-bad: the bench failed, but not on the reg_wdata monitor"; exit 1; }
	@echo "unit-apb-bad: the bench fails on the core port that changes reg_wdata, as expected"

# The bench ends with $$fatal on a failure or its watchdog, and the recipe
# also requires the pass line.
FRONTEND_DIR ?= $(UNIT_BUILD)/frontend
unit-frontend:
	@mkdir -p $(FRONTEND_DIR)
	$(VERILATOR_UNIT) -Wno-TIMESCALEMOD --top-module frontend_tb -Mdir $(FRONTEND_DIR)/obj tests/unit/frontend_tb.sv $(FRONT_RTL) > $(FRONTEND_DIR)/build.log
	$(call unit_run,$(FRONTEND_DIR)/obj/Vfrontend_tb,$(FRONTEND_DIR)/run.log,^FRONTEND PASS$$)

# unit-frontend on a symbol writer whose step word has the systematic and
# parity fields swapped must fail.
unit-frontend-bad:
	@mkdir -p $(UNIT_BUILD)/frontend_bad
	$(PYTHON) tests/cases/make_swapped_step_fields.py --rtl rtl/symbol_writer.sv --out $(UNIT_BUILD)/frontend_bad/symbol_writer.sv
	@if $(MAKE) --no-print-directory unit-frontend FRONTEND_DIR=$(UNIT_BUILD)/frontend_bad \
	    FRONT_RTL="$(filter-out rtl/symbol_writer.sv,$(FRONT_RTL)) $(UNIT_BUILD)/frontend_bad/symbol_writer.sv" \
	    > $(UNIT_BUILD)/frontend_bad/make.log 2>&1; then \
	    echo "unit-frontend-bad: unit-frontend passed on a symbol writer with swapped step fields"; exit 1; fi
	@grep -q "FRONTEND FAIL" $(UNIT_BUILD)/frontend_bad/make.log \
	    || { echo "unit-frontend-bad: unit-frontend failed, but not with FRONTEND FAIL"; cat $(UNIT_BUILD)/frontend_bad/make.log; exit 1; }
	@grep -E "FRONTEND FAIL" $(UNIT_BUILD)/frontend_bad/make.log | head -1
	@echo "unit-frontend-bad: unit-frontend failed as expected"

model-check:
	$(PYTHON) model/check_decoder.py --ebn0 1.0 --blocks 4

# ----------------------------------------------------------------------------
# Scan flush of a placed or final database
# ----------------------------------------------------------------------------
SCAN_DB         ?= build/flow/place.odb
SCAN_CHAINS     ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_BUILD      ?= build/simchecks/scan
CELL_LIBERTY    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VERILATOR_GATES := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-assign unique --x-initial unique
SCAN_RUN        := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: scan-netlist scan-flush scan-flush-bad

# scan_build DIR NETLIST
define scan_build
	@mkdir -p $(1)
	$(PYTHON) tests/scan/chain_list.py --chains $(SCAN_BUILD)/scan_chains.txt --netlist $(2) --out $(1)/chains.svh
	$(VERILATOR_GATES) --top-module scan_flush_tb -I$(1) -Mdir $(1)/obj tests/scan/scan_flush_tb.sv $(2) \
	    $(SCAN_BUILD)/cells.v tests/scan/clock_gate_cells.v tests/scan/sram_stubs.v > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

# The database is copied first because the flow may rewrite it during the run.
scan-netlist:
	@mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/netlist.v
	cp $(SCAN_DB) $(SCAN_BUILD)/design.odb
	cp $(SCAN_CHAINS) $(SCAN_BUILD)/scan_chains.txt
	SCAN_DB=$(SCAN_BUILD)/design.odb NETLIST=$(SCAN_BUILD)/netlist.v $(OPENROAD) -no_splash -exit tests/scan/write_netlist.tcl \
	    > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }
	@test -s $(SCAN_BUILD)/netlist.v || { echo "scan-netlist: no netlist written"; exit 1; }
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $(SCAN_BUILD)/cells.v"

scan-flush: scan-netlist
	$(call scan_build,$(SCAN_BUILD)/good,$(SCAN_BUILD)/netlist.v)
	timeout 300 $(SCAN_BUILD)/good/obj/Vscan_flush_tb $(SCAN_RUN) 2>&1 | tee $(SCAN_BUILD)/good/flush.log
	@grep -q "^SCAN FLUSH PASS" $(SCAN_BUILD)/good/flush.log

# Chains 2 and 5 swapped halfway and one flop of chain 6 bypassed: the flush
# must fail on exactly those three, and this target passes only then.
scan-flush-bad: scan-netlist
	@mkdir -p $(SCAN_BUILD)/bad
	$(PYTHON) tests/cases/make_bad_scan_netlist.py --chains $(SCAN_BUILD)/scan_chains.txt --netlist $(SCAN_BUILD)/netlist.v \
	    --out $(SCAN_BUILD)/bad/netlist.v
	$(call scan_build,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/netlist.v)
	@if timeout 300 $(SCAN_BUILD)/bad/obj/Vscan_flush_tb $(SCAN_RUN) > $(SCAN_BUILD)/bad/flush.log 2>&1; then \
	    cat $(SCAN_BUILD)/bad/flush.log; echo "scan-flush-bad: the flush passed a broken netlist"; exit 1; fi
	@cat $(SCAN_BUILD)/bad/flush.log
	@grep -q "SCAN FLUSH FAIL: 3 of 8 chains" $(SCAN_BUILD)/bad/flush.log \
	    && grep -Eq "^2 .* none .* FAIL  scan_in\[5\] arrives" $(SCAN_BUILD)/bad/flush.log \
	    && grep -Eq "^5 .* none .* FAIL  scan_in\[2\] arrives" $(SCAN_BUILD)/bad/flush.log \
	    && grep -Eq "^6 .* $$(awk '$$2 == "scan_in[6]" {print $$4 - 1}' $(SCAN_BUILD)/scan_chains.txt) .* FAIL$$" $(SCAN_BUILD)/bad/flush.log \
	    || { echo "scan-flush-bad: the flush failed, but not on chains 2, 5 and 6 as expected"; exit 1; }
	@echo "scan-flush-bad: the broken netlist fails as expected"

# ----------------------------------------------------------------------------
# Four-state reset check of the RTL under Icarus
# ----------------------------------------------------------------------------
FOUR_STATE_BUILD ?= build/simchecks/four_state
ICARUS_RTL       := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb
ICARUS_CELLS     := $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v

.PHONY: four-state-sources four-state four-state-bad

# four_state_run NAME FILE_LIST
define four_state_run
	$(ICARUS_RTL) -o $(FOUR_STATE_BUILD)/$(1).vvp tests/four_state/four_state_tb.sv $$(cat $(2)) $(ICARUS_CELLS) \
	    > $(FOUR_STATE_BUILD)/$(1)_build.log 2>&1 || { grep -v "sorry: constant selects" $(FOUR_STATE_BUILD)/$(1)_build.log | tail -20; exit 1; }
endef

four-state-sources:
	$(PYTHON) tests/four_state/icarus_sources.py --design $(DESIGN_JSON) --out $(FOUR_STATE_BUILD)/sources

four-state: four-state-sources
	$(call four_state_run,good,$(FOUR_STATE_BUILD)/sources/files.txt)
	timeout 600 vvp -n $(FOUR_STATE_BUILD)/good.vvp 2>&1 | tee $(FOUR_STATE_BUILD)/good.log
	@grep -q "^FOUR STATE PASS" $(FOUR_STATE_BUILD)/good.log

# dec_valid without its reset must show as unknown from the first checked cycle.
four-state-bad: four-state-sources
	$(PYTHON) tests/cases/make_bad_reset_rtl.py --files $(FOUR_STATE_BUILD)/sources/files.txt --out $(FOUR_STATE_BUILD)/bad
	$(call four_state_run,bad,$(FOUR_STATE_BUILD)/bad/files.txt)
	@if timeout 600 vvp -n $(FOUR_STATE_BUILD)/bad.vvp > $(FOUR_STATE_BUILD)/bad.log 2>&1; then \
	    cat $(FOUR_STATE_BUILD)/bad.log; echo "four-state-bad: the check passed an RTL copy without a reset"; exit 1; fi
	@cat $(FOUR_STATE_BUILD)/bad.log
	@grep -q "FOUR STATE FAIL: 1 of" $(FOUR_STATE_BUILD)/bad.log && grep -Eq "^dec_valid +1 +[0-9]+ +[0-9]+ " $(FOUR_STATE_BUILD)/bad.log \
	    || { echo "four-state-bad: the check failed, but not on dec_valid alone as expected"; exit 1; }
	@echo "four-state-bad: the RTL copy without the reset fails as expected"

# ----------------------------------------------------------------------------
# CI: every step runs, and the last line counts them
# ----------------------------------------------------------------------------
CI_STEPS ?= function unit model-check four-state ci-flow ci-scan early-ci

# The scan flush on the stitched global placement that ci-flow leaves.
ci-scan:
	$(MAKE) --no-print-directory scan-flush SCAN_DB=$(BUILD)/global_place.odb

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
