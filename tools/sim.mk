# Testbench builds and runs in Verilator and Poppy

SIM_DIR = $(BUILD)/sim
SIM_TOP = sbt_tb
SIM_RUNS = workload predict phase vote stall gaps enable core_reset apb_reset short_reset registers history
SIM_PERIOD_NS = 8.70
SIM_SEED = 1
SIM_THREADS = 4
BENCH_TARGETS = bench

# SRAM model from the run-time kit copy when there is one
SRAM_MODEL_DIR = $(firstword $(wildcard $(BUILD)/kit/sg13g2_sram/verilog) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog)
SIM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    tb/cells/sg13g2_slgcp_1.sv
SIM_BENCH = $(BENCH_FILES)
SIM_FILES = $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH)
SIM_EXE = $(SIM_DIR)/verilator/V$(SIM_TOP)

.PHONY: bench bench-build bench-poppy

# Source list shared by both simulators
$(SIM_DIR)/files.f: $(SIM_FILES) $(ECO_SOURCE_DONE) FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' +define+FUNCTIONAL +define+SBT_CHANNELS=$(CHANNELS) $(SIM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Verilator
bench-build: $(SIM_EXE)

$(SIM_EXE): $(SIM_DIR)/files.f $(SIM_FILES)
	@echo "bench: building $(SIM_TOP) in Verilator"
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) \
	    --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o V$(SIM_TOP) -f $(SIM_DIR)/files.f \
	    > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -40 $(SIM_DIR)/verilator_build.log; exit 1; }

# Every run; a run passes when its last line before the $finish report is BENCH PASS
bench: $(SIM_EXE)
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(SIM_EXE) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(SIM_DIR)/$$run.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$run.log; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf 'bench: %-12s %s  %5.1f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) \
	        "$$(grep -m1 'BENCH FAIL\|^FIGURE' $(SIM_DIR)/$$run.log)"; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Poppy, four-state, compiled and run at once for each run
bench-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	    start=$$(date +%s.%N); \
	    poppy sim -f $(SIM_DIR)/files.f --timescale 1ns/1ps --top $(SIM_TOP) --seed $(SIM_SEED) \
	        --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy \
	        +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy_$$run.log 2>&1; \
	    status=$$?; \
	    end=$$(date +%s.%N); \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/poppy_$$run.log)" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL" $(SIM_DIR)/poppy_$$run.log; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; \
	    fi; \
	    printf 'bench-poppy: %-12s %s  %5.1f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) \
	        "$$(grep -m1 'BENCH FAIL\|^FIGURE' $(SIM_DIR)/poppy_$$run.log)"; \
	done; \
	echo "bench-poppy: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
