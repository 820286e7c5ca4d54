# Project checks beyond sign-off

CHECK_TARGETS = history-latency history-latency-bad history-figure-bad scan-shift scan-shift-bad xprop-reset xprop-reset-bad \
    clock-tree clock-tree-bad em-check em-check-bad

CHECK_DIR = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_TIMEOUT = timeout 900
CHECK_SRAM_MODELS = $(addprefix $(firstword $(wildcard $(KIT)/verilog) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog)/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v)
CHECK_VERILATOR = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(CHECK_THREADS) +define+FUNCTIONAL \
    +define+SBT_CHANNELS=$(CHANNELS)
CHECK_POPPY = poppy sim --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) +define+FUNCTIONAL \
    +define+SBT_CHANNELS=$(CHANNELS)
CHECK_PNR = $(PNR) -threads $(CHECK_THREADS) -exit
STD_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_TYP_LIB = $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
MACRO_FAST_LIB = $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# A log passes with exactly one closing line, some checks passed and none failed
closing_pass = awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed = $$1; failed = $$3; lines++ } \
    END { exit !(lines == 1 && passed > 0 && failed == 0) }' $(1)

# A sed edit that no longer changes its file is a broken case
define apply_case
sed -f $(1) $(2) > $(3) && if cmp -s $(2) $(3); then \
    echo "$(4): FAIL $(1) no longer changes $(2)"; exit 1; fi
endef

.PHONY: $(CHECK_TARGETS)

# History read latency, in Verilator and the simulator
LATENCY_DIR = $(CHECK_DIR)/history-latency
LATENCY_RTL = rtl/sbt_clock_gate.sv rtl/sbt_sram_512x64.sv rtl/sbt_voter.sv
LATENCY_BENCH = tb/cells/sg13g2_slgcp_1.sv tb/sbt_read_latency_tb.sv

# $(1) folder, $(2) history source, $(3) target name
define history_latency
mkdir -p $(1) && \
echo "$(3): building sbt_read_latency_tb in Verilator, CHANNELS=$(CHANNELS)" && \
$(CHECK_VERILATOR) -GCHANNELS=$(CHANNELS) --top-module sbt_read_latency_tb -Mdir $(1)/verilator -o Vtb \
    $(CHECK_SRAM_MODELS) $(LATENCY_RTL) $(2) $(LATENCY_BENCH) > $(1)/verilator_build.log 2>&1 || \
    { tail -20 $(1)/verilator_build.log; echo "$(3): FAIL the Verilator build"; exit 1; }; \
echo "$(3): running in Verilator, log in $(1)/verilator.log"; \
$(CHECK_TIMEOUT) $(1)/verilator/Vtb > $(1)/verilator.log 2>&1; echo $$? > $(1)/verilator.status; \
grep -h 'FAIL' $(1)/verilator.log | head -3; grep -h '^FIGURE\|reads in .* cycles\|passed, .* failed$$' $(1)/verilator.log; \
echo "$(3): running in the simulator, log in $(1)/poppy.log"; \
$(CHECK_TIMEOUT) $(CHECK_POPPY) -G CHANNELS=$(CHANNELS) --top sbt_read_latency_tb --cache $(1)/poppy \
    $(CHECK_SRAM_MODELS) $(LATENCY_RTL) $(2) $(LATENCY_BENCH) > $(1)/poppy.log 2>&1; echo $$? > $(1)/poppy.status; \
grep -h 'FAIL' $(1)/poppy.log | head -3; grep -h '^FIGURE\|reads in .* cycles\|passed, .* failed$$' $(1)/poppy.log
endef

history-latency:
	@$(call history_latency,$(LATENCY_DIR),rtl/sbt_history.sv,$@)
	@for run in verilator poppy; do \
	    if [ "$$(cat $(LATENCY_DIR)/$$run.status)" != 0 ] || ! $(call closing_pass,$(LATENCY_DIR)/$$run.log); then \
	        echo "history-latency: FAIL in $$run"; exit 1; fi; \
	done
	@echo "history-latency: pass in Verilator and the simulator"

history-latency-bad:
	@mkdir -p $(LATENCY_DIR)-bad
	@$(call apply_case,tests/cases/history_extra_stage.sed,rtl/sbt_history.sv,$(LATENCY_DIR)-bad/sbt_history.sv,$@)
	@echo "$@: the check must refuse a history with one more read stage"
	@$(call history_latency,$(LATENCY_DIR)-bad,$(LATENCY_DIR)-bad/sbt_history.sv,$@)
	@for run in verilator poppy; do \
	    if [ "$$(cat $(LATENCY_DIR)-bad/$$run.status)" = 0 ] || $(call closing_pass,$(LATENCY_DIR)-bad/$$run.log); then \
	        echo "$@: FAIL, $$run passed the extra stage"; exit 1; fi; \
	    awk '/^FIGURE history_read_cycles / { if ($$3 > 4) longer = 1 } END { exit !longer }' \
	        $(LATENCY_DIR)-bad/$$run.log || \
	        { echo "$@: FAIL, $$run failed without measuring a longer read"; exit 1; }; \
	done
	@echo "$@: pass, both simulators refused the extra stage"

# Read latency measured by the top-level bench, against the same history with one more read stage
FIGURE_DIR = $(CHECK_DIR)/history-figure-bad
FIGURE_RUNS = history workload
FIGURE_FILES = $(SIM_MODELS) $(subst rtl/sbt_history.sv,$(FIGURE_DIR)/sbt_history.sv,$(RTL_FILES)) $(SIM_BENCH)

# A log passes the case when its run failed and measured exactly 5 cycles
figure_refused = grep -q '^BENCH FAIL' $(1) && ! grep -q '^BENCH PASS' $(1) && \
    grep -qx 'FIGURE history_read_cycles 5' $(1)

history-figure-bad:
	@mkdir -p $(FIGURE_DIR)
	@$(call apply_case,tests/cases/history_extra_stage.sed,rtl/sbt_history.sv,$(FIGURE_DIR)/sbt_history.sv,$@)
	@echo "$@: the top-level bench must measure a 5-cycle history read and fail"
	@echo "$@: building $(SIM_TOP) in Verilator, log in $(FIGURE_DIR)/verilator_build.log"
	@$(CHECK_VERILATOR) --top-module $(SIM_TOP) -Mdir $(FIGURE_DIR)/verilator -o V$(SIM_TOP) $(FIGURE_FILES) \
	    > $(FIGURE_DIR)/verilator_build.log 2>&1 || \
	    { tail -20 $(FIGURE_DIR)/verilator_build.log; echo "$@: FAIL the Verilator build"; exit 1; }
	@failed=0; \
	for run in $(FIGURE_RUNS); do \
	    echo "$@: $$run in Verilator, log in $(FIGURE_DIR)/verilator_$$run.log"; \
	    $(CHECK_TIMEOUT) $(FIGURE_DIR)/verilator/V$(SIM_TOP) +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	        > $(FIGURE_DIR)/verilator_$$run.log 2>&1; \
	    echo "$@: $$run in the simulator, log in $(FIGURE_DIR)/poppy_$$run.log"; \
	    $(CHECK_TIMEOUT) $(CHECK_POPPY) --top $(SIM_TOP) --cache $(FIGURE_DIR)/poppy $(FIGURE_FILES) \
	        +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(FIGURE_DIR)/poppy_$$run.log 2>&1; \
	    for log in $(FIGURE_DIR)/verilator_$$run.log $(FIGURE_DIR)/poppy_$$run.log; do \
	        grep -h '^FIGURE history_read_cycles\|^BENCH' $$log | head -3; \
	        if ! $(call figure_refused,$$log); then \
	            echo "$@: FAIL, $$log does not fail with a 5-cycle read"; failed=$$((failed + 1)); fi; \
	    done; \
	done; \
	test $$failed -eq 0
	@echo "$@: pass, both runs measured 5 cycles and failed in both simulators"

# Scan shift through every chain of the stitched netlist
SCAN_ODB = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCAN_DIR = $(CHECK_DIR)/scan-shift

$(SCAN_DIR)/netlist.v: $(SCAN_ODB) scripts/write_scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: netlist of $(notdir $(SCAN_ODB))"
	@env SBT_ODB=$(SCAN_ODB) SBT_NETLIST=$@ $(CHECK_PNR) scripts/write_scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
	    { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

# Cell models from Liberty; the clock gate's comes from tb/cells
$(SCAN_DIR)/cells.v: $(STD_TYP_LIB)
	@mkdir -p $(SCAN_DIR)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 || \
	    { tail -5 $(SCAN_DIR)/cells.log; exit 1; }
	@if grep -q "^module sg13g2_slgcp_1\b" $@; then echo "scan-shift: FAIL Liberty now models sg13g2_slgcp_1"; exit 1; fi

# $(1) netlist, $(2) folder, $(3) target name
define scan_shift
mkdir -p $(2) && \
python3 scripts/scan_chains.py $(1) --liberty $(STD_TYP_LIB) $(MACRO_TYP_LIB) --plusargs $(2)/chains.args || exit 1; \
echo "$(3): building sbt_scan_shift_tb in Verilator"; \
$(CHECK_VERILATOR) -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module sbt_scan_shift_tb \
    -Mdir $(2)/verilator -o Vtb $(SCAN_DIR)/cells.v tb/cells/sg13g2_slgcp_1.sv $(CHECK_SRAM_MODELS) $(1) \
    tb/sbt_scan_shift_tb.sv > $(2)/verilator_build.log 2>&1 || \
    { tail -20 $(2)/verilator_build.log; echo "$(3): FAIL the Verilator build"; exit 1; }; \
echo "$(3): shifting, log in $(2)/shift.log"; \
$(CHECK_TIMEOUT) $(2)/verilator/Vtb +verilator+rand+reset+2 $$(cat $(2)/chains.args) > $(2)/shift.log 2>&1; \
echo $$? > $(2)/shift.status; \
grep -h '^scan-shift\|passed, .* failed$$' $(2)/shift.log | head -24
endef

scan-shift: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v
	@$(call scan_shift,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/good,$@)
	@if [ "$$(cat $(SCAN_DIR)/good/shift.status)" != 0 ] || ! $(call closing_pass,$(SCAN_DIR)/good/shift.log); then \
	    echo "scan-shift: FAIL"; exit 1; fi
	@echo "scan-shift: pass, every chain of $(notdir $(SCAN_ODB)) shifts"

scan-shift-bad: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)/bad
	@$(call apply_case,tests/cases/scan_enable_tied.sed,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/bad/netlist.v,$@)
	@echo "$@: the check must refuse a netlist with one scan enable tied low"
	@$(call scan_shift,$(SCAN_DIR)/bad/netlist.v,$(SCAN_DIR)/bad,$@)
	@if [ "$$(cat $(SCAN_DIR)/bad/shift.status)" = 0 ] || $(call closing_pass,$(SCAN_DIR)/bad/shift.log); then \
	    echo "$@: FAIL, the shift passed"; exit 1; fi
	@grep -q "^scan-shift: FAIL chain [0-7] bit" $(SCAN_DIR)/bad/shift.log || \
	    { echo "$@: FAIL, the shift failed without a wrong bit"; exit 1; }
	@echo "$@: pass, the shift found the tied scan enable"

# Four-state outputs after both resets, in the simulator
XPROP_DIR = $(CHECK_DIR)/xprop-reset
XPROP_BENCH = tb/cells/sg13g2_slgcp_1.sv

# The RTL holds none of the clock gates that synthesis infers, and an unknown load enable
# only holds its register there, where the gate turns it into an unknown clock. A level
# with inferred gates therefore runs the bench on its synthesized netlist too, with the
# kit's cell models.
XPROP_NETLIST = $(if $(filter 1,$(SBT_INFERRED_GATES)),$(SYNTH_NETLIST))
XPROP_CELLS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
xprop_netlist = -nospecify $(XPROP_CELLS) $(1)

# The netlist has its channel count built in, so its run takes a copy of the bench
# without the parameter override, made in the build folder.
define xprop_netlist_bench
mkdir -p $(dir $(1)) && perl -0pe 's/sbt_top\s*#\(\s*\.CHANNELS\(CHANNELS\)\s*\)\s*dut/sbt_top dut/' \
    tb/sbt_xprop_tb.sv > $(1) && if cmp -s tb/sbt_xprop_tb.sv $(1); then \
    echo "xprop-reset: FAIL the bench's copy for a netlist keeps its parameter override"; exit 1; fi
endef

# $(1) folder, $(2) sources with their cell models, $(3) target name, $(4) what is run,
# $(5) the bench, tb/sbt_xprop_tb.sv unless given
define xprop_reset
mkdir -p $(1) && echo "$(3): four-state run of sbt_xprop_tb, $(4), log in $(1)/poppy.log" && \
{ $(CHECK_TIMEOUT) $(CHECK_POPPY) -G CHANNELS=$(CHANNELS) --top sbt_xprop_tb --cache $(1)/poppy \
    $(CHECK_SRAM_MODELS) $(2) $(or $(5),tb/sbt_xprop_tb.sv) > $(1)/poppy.log 2>&1; echo $$? > $(1)/poppy.status; } && \
grep -h '^xprop-reset\|passed, .* failed$$' $(1)/poppy.log | head -16
endef

# A run passes with status 0 and one closing line with none failed
xprop_passed = [ "$$(cat $(1)/poppy.status)" = 0 ] && $(call closing_pass,$(1)/poppy.log)

xprop-reset: $(XPROP_NETLIST)
	@$(call xprop_reset,$(XPROP_DIR),$(XPROP_BENCH) $(RTL_FILES),$@,CHANNELS=$(CHANNELS))
	@$(call xprop_passed,$(XPROP_DIR)) || { echo "xprop-reset: FAIL"; exit 1; }
ifneq ($(XPROP_NETLIST),)
	@$(call xprop_netlist_bench,$(XPROP_DIR)/netlist/sbt_xprop_tb.sv)
	@$(call xprop_reset,$(XPROP_DIR)/netlist,$(call xprop_netlist,$(XPROP_NETLIST)),$@,$(XPROP_NETLIST),$(XPROP_DIR)/netlist/sbt_xprop_tb.sv)
	@$(call xprop_passed,$(XPROP_DIR)/netlist) || { echo "xprop-reset: FAIL on $(XPROP_NETLIST)"; exit 1; }
	@echo "xprop-reset: pass on the RTL and $(XPROP_NETLIST)"
else
	@echo "xprop-reset: pass"
endif

# A level with patched sources breaks the copy of its own record queue.
XPROP_RECORDS = $(filter %/sbt_records.sv,$(RTL_FILES))

xprop-reset-bad: $(ECO_SOURCE_DONE) $(XPROP_NETLIST)
	@mkdir -p $(XPROP_DIR)-bad
	@$(call apply_case,tests/cases/records_no_reset.sed,$(XPROP_RECORDS),$(XPROP_DIR)-bad/sbt_records.sv,$@)
	@echo "$@: the check must refuse a record queue without its reset"
	@$(call xprop_reset,$(XPROP_DIR)-bad,$(XPROP_BENCH) $(patsubst $(XPROP_RECORDS),$(XPROP_DIR)-bad/sbt_records.sv,$(RTL_FILES)),$@,CHANNELS=$(CHANNELS))
	@if $(call xprop_passed,$(XPROP_DIR)-bad); then echo "$@: FAIL, the run passed"; exit 1; fi
	@grep -q "^xprop-reset: FAIL rec_valid is" $(XPROP_DIR)-bad/poppy.log || \
	    { echo "$@: FAIL, the run failed without an unknown rec_valid"; exit 1; }
ifneq ($(XPROP_NETLIST),)
	@echo "$@: the check must refuse a netlist whose record queue head sits behind a gate that never opens"
	@mkdir -p $(XPROP_DIR)-bad/netlist
	@tclsh tests/cases/records_gate_shut.tcl $(XPROP_NETLIST) $(XPROP_DIR)-bad/netlist/sbt_top.v
	@$(call xprop_netlist_bench,$(XPROP_DIR)-bad/netlist/sbt_xprop_tb.sv)
	@$(call xprop_reset,$(XPROP_DIR)-bad/netlist,$(call xprop_netlist,$(XPROP_DIR)-bad/netlist/sbt_top.v),$@,$(XPROP_DIR)-bad/netlist/sbt_top.v,$(XPROP_DIR)-bad/netlist/sbt_xprop_tb.sv)
	@if $(call xprop_passed,$(XPROP_DIR)-bad/netlist); then echo "$@: FAIL, the netlist run passed"; exit 1; fi
	@grep -q "^xprop-reset: FAIL rec_data with rec_valid high is" $(XPROP_DIR)-bad/netlist/poppy.log || \
	    { echo "$@: FAIL, the netlist run failed without an unknown rec_data"; exit 1; }
	@echo "$@: pass, the runs found the unknown rec_valid and the unknown rec_data"
else
	@echo "$@: pass, the run found the unknown rec_valid"
endif

# Clock tree of clk at three corners
CLOCK_STAGE = $(if $(wildcard $(RESULTS)/6_final.odb),6_final,4_cts)
CLOCK_DIR = $(CHECK_DIR)/clock-tree
CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(wildcard $(RESULTS)/6_final.spef))
CLOCK_LIBERTY_slow = $(STD_SLOW_LIB) $(MACRO_SLOW_LIB)
CLOCK_LIBERTY_typ = $(STD_TYP_LIB) $(MACRO_TYP_LIB)
CLOCK_LIBERTY_fast = $(STD_FAST_LIB) $(MACRO_FAST_LIB)

$(CLOCK_DIR)/$(CLOCK_STAGE).def: $(RESULTS)/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_DIR)
	@echo "clock-tree: DEF of $(CLOCK_STAGE)"
	@env SBT_ODB=$< SBT_DEF=$@ $(CHECK_PNR) flow/write_def.tcl > $(CLOCK_DIR)/def.log 2>&1 || \
	    { tail -5 $(CLOCK_DIR)/def.log; exit 1; }

# $(1) corner, $(2) edit script or nothing, $(3) log
clock_tree = env SBT_CORNER=$(1) SBT_LIBERTY="$(CLOCK_LIBERTY_$(1))" SBT_EDIT=$(2) \
    SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(CLOCK_DIR)/$(CLOCK_STAGE).def SBT_SDC=constraints/sbt.sdc \
    SBT_SPEF=$(CLOCK_SPEF) SBT_RC=$(PLATFORM_DIR)/setRC.tcl SBT_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist \
    $(CHECK_TIMEOUT) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl > $(3) 2>&1

clock-tree: $(CLOCK_DIR)/$(CLOCK_STAGE).def
	@failed=0; \
	$(foreach corner,slow typ fast, \
	$(call clock_tree,$(corner),,$(CLOCK_DIR)/$(corner).log); status=$$?; \
	grep "^clock-tree:" $(CLOCK_DIR)/$(corner).log; \
	if [ $$status -ne 0 ] || ! grep -q "^clock-tree: $(corner): pass$$" $(CLOCK_DIR)/$(corner).log; then \
	    failed=$$((failed + 1)); fi;) \
	if [ $$failed -ne 0 ]; then echo "clock-tree: FAIL at $$failed corners"; exit 1; fi
	@echo "clock-tree: pass at the slow, typical and fast corners"

clock-tree-bad: $(CLOCK_DIR)/$(CLOCK_STAGE).def
	@echo "$@: the check must refuse a bank 0 read register clocked through a delay cell"
	@if $(call clock_tree,slow,tests/cases/late_read_register.tcl,$(CLOCK_DIR)/bad.log); then \
	    echo "$@: FAIL, the check passed"; exit 1; fi
	@grep "^late_read_register:\|^clock-tree: slow: FAIL" $(CLOCK_DIR)/bad.log
	@register=$$(sed -n 's/^late_read_register: \(.*\) clocked through .*/\1/p' $(CLOCK_DIR)/bad.log | tr -d '\\'); \
	test -n "$$register" && grep -qF "FAIL bank 0: $$register/CLK is clocked" $(CLOCK_DIR)/bad.log || \
	    { echo "$@: FAIL, the check failed without naming the delayed register"; exit 1; }
	@echo "$@: pass, the check refused the delayed register"

# Supply current density from sign-off's ir check
EM_SIGNOFF = $(SIGNOFF_OUT)
EM_NETS = VDD VSS
em_check = python3 scripts/em_check.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF)

em-check:
	@echo "em-check: $(RESULTS)/6_final.def with the currents in $(EM_SIGNOFF)/ir"
	@$(em_check) --def $(RESULTS)/6_final.def $(foreach net,$(EM_NETS),$(EM_SIGNOFF)/ir/$(net).current.csv)

em-check-bad:
	@mkdir -p $(CHECK_DIR)
	@echo "$@: the check must refuse tests/cases/em_over_limit, one Metal1 segment over its limit"
	@if $(em_check) --def tests/cases/em_over_limit/strap.def tests/cases/em_over_limit/VDD.current.csv \
	    > $(CHECK_DIR)/em-check-bad.log 2>&1; then cat $(CHECK_DIR)/em-check-bad.log; \
	    echo "$@: FAIL, the check passed"; exit 1; fi
	@cat $(CHECK_DIR)/em-check-bad.log
	@grep -q "^em-check: VDD Metal1 *FAIL" $(CHECK_DIR)/em-check-bad.log || \
	    { echo "$@: FAIL, the check failed for another reason"; exit 1; }
	@echo "$@: pass, the check refused the segment over its limit"
