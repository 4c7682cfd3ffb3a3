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
APB_RTL     := $(addprefix rtl/,reset_sync.sv bit_synchronizer.sv apb_slave.sv apb_core_port.sv register_file.sv)
FRONT_RTL   := $(addprefix rtl/,sample_input.sv carrier_nco.sv code_generator.sv correlator.sv correlator_bank.sv \
               acquisition_tracking.sv symbol_accumulator.sv symbol_writer.sv receiver_front_end.sv)

.PHONY: bench function unit unit-engine unit-decoder unit-apb unit-frontend model-check early-ci ci

# ----------------------------------------------------------------------------
# Top-level testbench and mutants through the sign-off command
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

early-ci: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit: unit-engine unit-decoder unit-apb unit-frontend

unit-engine:
	@mkdir -p $(UNIT_BUILD)/engine
	$(PYTHON) tests/unit/engine_vectors.py --out $(UNIT_BUILD)/engine/vectors
	$(VERILATOR_UNIT) --top-module logmap_engine_tb -Mdir $(UNIT_BUILD)/engine/obj tests/unit/logmap_engine_tb.sv $(ENGINE_RTL) > $(UNIT_BUILD)/engine/build.log
	for vectors in noisy clean strong; do $(UNIT_BUILD)/engine/obj/Vlogmap_engine_tb +vectors=$(UNIT_BUILD)/engine/vectors/$$vectors | grep -E "PASS|FAIL|FIGURE" || exit 1; done

unit-decoder:
	@mkdir -p $(UNIT_BUILD)/decoder
	$(PYTHON) tests/unit/decoder_vectors.py --seed 7 --out $(UNIT_BUILD)/decoder/sequence.hex
	$(VERILATOR_UNIT) -Wno-MULTIDRIVEN --top-module decoder_tb -Mdir $(UNIT_BUILD)/decoder/obj tests/unit/decoder_tb.sv $(DECODER_RTL) \
	    $(KIT_SRAMS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(KIT_SRAMS)/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	    $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v > $(UNIT_BUILD)/decoder/build.log
	$(UNIT_BUILD)/decoder/obj/Vdecoder_tb +vectors=$(UNIT_BUILD)/decoder/sequence.hex | grep -E "PASS|FAIL|FIGURE"

unit-apb:
	@mkdir -p $(UNIT_BUILD)/apb
	$(VERILATOR_UNIT) --top-module apb_tb -Mdir $(UNIT_BUILD)/apb/obj tests/unit/apb_tb.sv $(APB_RTL) > $(UNIT_BUILD)/apb/build.log
	$(UNIT_BUILD)/apb/obj/Vapb_tb | grep -E "passed|PASS|FAIL"

unit-frontend:
	@mkdir -p $(UNIT_BUILD)/frontend
	$(VERILATOR_UNIT) -Wno-TIMESCALEMOD --top-module frontend_tb -Mdir $(UNIT_BUILD)/frontend/obj tests/unit/frontend_tb.sv $(FRONT_RTL) > $(UNIT_BUILD)/frontend/build.log
	$(UNIT_BUILD)/frontend/obj/Vfrontend_tb | grep -E "PASS|FAIL"

model-check:
	$(PYTHON) model/check_decoder.py --ebn0 1.0 --blocks 4

# ----------------------------------------------------------------------------
# CI: every step runs, and the last line counts them
# ----------------------------------------------------------------------------
CI_STEPS ?= function unit model-check ci-flow early-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
