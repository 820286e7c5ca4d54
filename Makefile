# Sampit-SBT build

# Level
# sbt is the released three-channel block and sbt4 the four-channel derivative. sbt4_eco1
# is sbt4 after functional ECO 1, made on the routed sbt4 database, and sbt4_compact is
# the same function laid out from the start in the chip's smaller slot. Each level builds
# in a folder of its own, so levels can be built side by side.
LEVEL = sbt
LEVELS = sbt sbt4 sbt4_eco1 sbt4_compact sbt4_lp
include flow/$(LEVEL).mk
BUILD = build/$(LEVEL)
STAMPS = $(BUILD)/stamps
KIT = $(BUILD)/kit/sg13g2_sram
KIT_MANIFEST = $(BUILD)/kit/manifest.txt
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sbt_top.v
FLOORPLAN_DIR = $(BUILD)/floorplan
RESULTS = $(BUILD)/flow/results/ihp-sg13g2/$(LEVEL)/base
PLACED = $(RESULTS)/$(if $(SBT_ECO_START),eco1_place,3_place)
REPORTS = $(BUILD)/flow/reports/ihp-sg13g2/$(LEVEL)/base
CHANNELS = $(SBT_CHANNELS)
FLOW_SETTINGS = flow/config.mk $(if $(SBT_ECO_START),flow/$(SBT_ECO_START).mk) flow/$(LEVEL).mk
TRIAL_CHANNELS = 3 4 5
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
PIN_ORDER = flow/sbt.pins

RTL_FILES = $(call design_files,$(SBT_DESIGN_FILE))
BENCH_FILES = $(call bench_files,$(SBT_DESIGN_FILE))
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
ECO_SOURCE = $(BUILD)/source
ECO_SOURCE_DONE = $(if $(SBT_PATCHED_SOURCE),$(ECO_SOURCE)/applied.txt)

include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk

MACRO_LEF = $(KIT)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
MACRO_SLOW_LIB = $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
MACRO_FAST_LIB = $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
MACRO_TYP_LIB = $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
VIEWS = $(BUILD)/views
FLOORPLAN_SCRIPTS = flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/pins.tcl \
    flow/macro_place.tcl flow/rows.tcl flow/history_registers.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/port_buffers.tcl flow/macro_ties.tcl flow/write_def.tcl flow/report_place.tcl
CTS_SCRIPTS = flow/clock_trunk.tcl flow/post_cts.tcl flow/align_read.tcl flow/clock_arrival.tcl flow/check_clock.tcl \
    flow/report_timing.tcl flow/write_def.tcl
GRT_SCRIPTS = flow/post_groute.tcl flow/align_read.tcl flow/clock_arrival.tcl
SBT_START_UTILIZATION ?= 0.52
OUTLINE = flow/outline.py --liberty $(STD_SLOW_LIB) $(MACRO_SLOW_LIB) \
    --macros RM_IHPSG13_1P_512x64_c2_bm_bist --scan-cells flow/scan_cells.txt --utilization $(SBT_START_UTILIZATION)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all ci ci-level kit synth synth-trial outline floorplan place groute check-floorplan regions \
    check-floorplan-bad withdrawn-test equivalence early signoff-quick test pictures clean cts grt route \
    gds views supply supply-check signoff signoff-record

all: synth-trial place groute check-floorplan

# Continuous integration
# Both levels run side by side, each on half the cores, and every target runs even
# after a failure, so that one run lists every miss. The bench, RTL and checks that do
# not depend on the layout are shared, so each of those runs at one level only:
# mutants at sbt and coverage at sbt4, the floorplan check's bad inputs at sbt4, and the
# own checks split so that both levels take about as long. Sign-off's bench runs the
# testbench's 12 runs at each level, so make test is not run again. Sign-off's quick
# checks need no layout and start beside the flow.
# The ECO level starts from the routed sbt4 database, so it runs after the sbt4 leg and
# takes sbt4 on from its placement to the routed start. That start must equal the
# release, which was built with 8 threads, and the thread count changes the layout, so
# sbt4 and its ECO run with 8 threads, and sbt and then sbt4_compact with the other 7.
# sbt4_lp follows the ECO on the 8 threads, where that leg has the time.
CI_TARGETS = kit synth floorplan place groute check-floorplan equivalence early supply-check
CI_TARGETS_sbt = withdrawn-test history-figure-bad em-check-bad
CI_TARGETS_sbt4 = check-floorplan-bad history-latency history-latency-bad xprop-reset xprop-reset-bad
CI_TARGETS_sbt4_eco1 = kit synth eco-start eco-start-bad place equivalence early supply-check xprop-reset
CI_TARGETS_sbt4_compact = check-floorplan-bad
CI_TARGETS_sbt4_lp = check-floorplan-bad
CI_QUICK_sbt = lock,design,bench,mutants
CI_QUICK_sbt4 = lock,design,bench,coverage
CI_QUICK_sbt4_eco1 = lock,design,bench
CI_QUICK_sbt4_compact = lock,design,bench
CI_QUICK_sbt4_lp = lock,design,bench
CI_THREADS_sbt = 7
CI_THREADS_sbt4 = 8

ci:
	@mkdir -p build
	@start=$$(date +%s); \
	ci_level() { echo "ci: $$1, log in build/ci_$$1.log"; \
	    $(MAKE) --no-print-directory ci-level LEVEL=$$1 THREADS=$$2 QUICK_JOBS=6 > build/ci_$$1.log 2>&1; }; \
	{ ci_level sbt $(CI_THREADS_sbt); ci_level sbt4_compact $(CI_THREADS_sbt); } & \
	{ ci_level sbt4 $(CI_THREADS_sbt4); ci_level sbt4_eco1 $(CI_THREADS_sbt4); ci_level sbt4_lp $(CI_THREADS_sbt4); } & \
	wait; echo "ci: every level in $$(( $$(date +%s) - start )) s"
	@failed=0; for level in $(LEVELS); do \
	    cat build/ci_$$level.log; \
	    tail -1 build/ci_$$level.log | grep -q "^ci: $$level: [0-9]* passed, 0 failed in [0-9]* s$$" || failed=1; \
	done; \
	grep -h "^ci: [a-z0-9]*: [0-9]* passed" $(foreach level,$(LEVELS),build/ci_$(level).log); \
	test $$failed -eq 0

ci-level:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; missed=""; start=$$(date +%s); \
	echo "ci: $(LEVEL): signoff-quick ($(CI_QUICK_$(LEVEL))) beside the flow, log in $(BUILD)/ci_quick.log"; \
	$(MAKE) --no-print-directory signoff-quick QUICK_CHECKS=$(CI_QUICK_$(LEVEL)) > $(BUILD)/ci_quick.log 2>&1 & \
	quick=$$!; \
	for target in $(if $(SBT_ECO_START),,$(CI_TARGETS)) $(CI_TARGETS_$(LEVEL)); do \
	    echo "ci: $(LEVEL): $$target"; begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$target"; fi; \
	    echo "ci: $(LEVEL): $$target took $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "ci: $(LEVEL): signoff-quick"; \
	if wait $$quick; then passed=$$((passed + 1)); else failed=$$((failed + 1)); missed="$$missed signoff-quick"; fi; \
	cat $(BUILD)/ci_quick.log; \
	if [ -n "$$missed" ]; then echo "ci: $(LEVEL): failed:$$missed"; fi; \
	echo "ci: $(LEVEL): $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Patched sources
# The RTL, bench and model of a level after the ECO are the frozen ones with eco/*.patch
# applied, in a copy in its build folder, so that the frozen files stay as they are.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
.PHONY: eco-source

eco-source: $(ECO_SOURCE_DONE)
	@test -n "$(SBT_PATCHED_SOURCE)" || { echo "eco-source: $(LEVEL) builds the frozen sources unpatched"; exit 1; }
	@cat $(ECO_SOURCE_DONE)

$(ECO_SOURCE)/applied.txt: $(STAMPS)/eco-source.inputs
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -R rtl tb model $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || \
	        { echo "eco-source: FAIL $$patch does not apply"; exit 1; }; \
	    echo "eco-source: $$patch applied to $(ECO_SOURCE)"; \
	done > $@.new
	@mv $@.new $@

$(STAMPS)/eco-source.inputs: FORCE
	@flow/hash_inputs.sh $@ $$(find rtl tb model -type f | sort) $(ECO_PATCHES)

ifneq ($(SBT_PATCHED_SOURCE),)
$(filter $(ECO_SOURCE)/%,$(RTL_FILES) $(BENCH_FILES)): $(ECO_SOURCE)/applied.txt ;
endif

# Kit copy without the withdrawn macro
kit: $(KIT_MANIFEST)

$(KIT_MANIFEST): $(STAMPS)/kit.inputs
	@flow/make_kit.sh $(BUILD)/kit
	@cd $(BUILD)/kit && find sg13g2_sram -type f | sort | xargs sha256sum > manifest.txt

$(STAMPS)/kit.inputs: FORCE
	@flow/hash_inputs.sh $@ flow/make_kit.sh -- $(PDK_ROOT)

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@echo "synth: sbt_top with CHANNELS=$(CHANNELS), log in $(SYNTH_DIR)/synth.log"
	@$(call synthesize,sbt_top,$(SYNTH_DIR),CHANNELS=$(CHANNELS),$(RTL_FILES),$(KIT)) || \
	    { tail -5 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(OUTLINE) $@ | head -2

$(STAMPS)/synth.inputs: $(KIT_MANIFEST) $(ECO_SOURCE_DONE) FORCE
	@flow/hash_inputs.sh $@ $(RTL_FILES) constraints/sbt.sdc $(SBT_SYNTH_SDC) tools/synth.tcl $(KIT_MANIFEST) \
	    -- CHANNELS=$(CHANNELS) '$(SYNTH_DONT_USE)' '$(SYNTH_VERSION)' $(SYNTH_GATING)

# A level with inferred clock gates hashes its gating settings too.
SYNTH_GATING = $(if $(SBT_CLOCK_GATE_CELL),'$(SBT_CLOCK_GATE_CELL)' '$(SBT_CLOCK_GATE_BITS)' '$(SBT_CLOCK_GATE_EXCEPT)')

# Trial synthesis at each channel count
synth-trial: $(foreach count,$(TRIAL_CHANNELS),$(BUILD)/synth-trial/channels$(count)/outline.txt)
	@for count in $(TRIAL_CHANNELS); do \
	    echo "synth-trial: CHANNELS=$$count"; \
	    cat $(BUILD)/synth-trial/channels$$count/outline.txt; \
	done | tee $(BUILD)/synth-trial/summary.txt

$(BUILD)/synth-trial/channels%/outline.txt: $(STAMPS)/trial%.inputs
	@echo "synth-trial: sbt_top with CHANNELS=$*"
	@$(call synthesize,sbt_top,$(BUILD)/synth-trial/channels$*,CHANNELS=$*,$(RTL_FILES),$(KIT)) || \
	    { tail -5 $(BUILD)/synth-trial/channels$*/synth.log; exit 1; }
	@$(OUTLINE) $(BUILD)/synth-trial/channels$*/sbt_top.v > $@

$(STAMPS)/trial%.inputs: $(KIT_MANIFEST) FORCE
	@flow/hash_inputs.sh $@ $(RTL_FILES) constraints/sbt.sdc tools/synth.tcl flow/outline.py \
	    flow/scan_cells.txt $(KIT_MANIFEST) -- CHANNELS=$* '$(SYNTH_DONT_USE)' '$(SYNTH_VERSION)'

# Outline from the synthesized netlist
outline: $(FLOORPLAN_DIR)/outline.txt
	@cat $<

$(FLOORPLAN_DIR)/outline.txt: $(SYNTH_NETLIST) flow/outline.py flow/scan_cells.txt
	@mkdir -p $(FLOORPLAN_DIR)
	@$(OUTLINE) $(SYNTH_NETLIST) > $@

ifeq ($(SBT_ECO_START),)
# Floorplan, scan swap, pins, macros and power grid
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.inputs
	@echo "floorplan: log in $(BUILD)/flow/floorplan.log"
	@mkdir -p $(RESULTS)
	@cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	@cp constraints/sbt.sdc $(RESULTS)/1_2_yosys.sdc
	@$(ORFS) do-1_synth do-floorplan > $(BUILD)/flow/floorplan.log 2>&1 || \
	    { tail -20 $(BUILD)/flow/floorplan.log; exit 1; }
	@grep -h "scan_swap:\|pins:\|macro_place:\|rows:\|history_registers:" $(BUILD)/flow/floorplan.log
	@env SBT_ODB=$(RESULTS)/2_floorplan.odb SBT_DEF=$@ $(call pnr_script,flow/write_def.tcl) \
	    > $(BUILD)/flow/floorplan_def.log 2>&1

$(STAMPS)/floorplan.inputs: $(SYNTH_NETLIST) FORCE
	@flow/hash_inputs.sh $@ $(SYNTH_NETLIST) constraints/sbt.sdc $(FLOW_SETTINGS) $(FLOORPLAN_SCRIPTS) \
	    $(PIN_ORDER) flow/scan_cells.txt $(KIT_MANIFEST) -- '$(ORFS)' '$(PNR_VERSION)'

# Placement, scan stitching and placed timing
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(STAMPS)/place.inputs
	@echo "place: log in $(BUILD)/flow/place.log"
	@$(ORFS) do-place > $(BUILD)/flow/place.log 2>&1 || { tail -20 $(BUILD)/flow/place.log; exit 1; }
	@grep -h "scan_stitch:\|port_buffers:" $(BUILD)/flow/place.log
	@env SBT_ODB=$(RESULTS)/3_place.odb SBT_DEF=$@ $(call pnr_script,flow/write_def.tcl) \
	    > $(BUILD)/flow/place_def.log 2>&1
	@env SBT_ODB=$(RESULTS)/3_place.odb SBT_SDC=$(RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SBT_LIBERTY="$(STD_SLOW_LIB) $(MACRO_SLOW_LIB)" $(call pnr_script,flow/report_place.tcl) \
	    > $(BUILD)/flow/place_timing.rpt 2>&1
	@grep -h "^place:\|^tns\|^wns\|^worst slack" $(BUILD)/flow/place_timing.rpt

$(STAMPS)/place.inputs: $(RESULTS)/2_floorplan.def FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW_SETTINGS) \
	    $(PLACE_SCRIPTS) -- '$(ORFS)' '$(PNR_VERSION)'

# Global route judge
groute: $(BUILD)/groute/judge.txt

$(BUILD)/groute/judge.txt: $(STAMPS)/groute.inputs
	@mkdir -p $(BUILD)/groute
	@env SBT_ODB=$(RESULTS)/3_place.odb SBT_REPORT=$(BUILD)/groute/congestion.rpt \
	    SBT_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(call pnr_script,flow/groute_judge.tcl) > $(BUILD)/groute/groute.log 2>&1 || \
	    { grep "groute_judge:" $(BUILD)/groute/groute.log; exit 1; }
	@grep "groute_judge:" $(BUILD)/groute/groute.log | tee $@

$(STAMPS)/groute.inputs: $(RESULTS)/3_place.def FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/3_place.odb flow/fastroute.tcl flow/groute_judge.tcl -- '$(PNR_VERSION)'

endif

# Clock tree, timing repair and the clock check
# $(1) database, $(2) constraints, $(3) optional parasitics.
check_clock = env SBT_ODB=$(1) SBT_SDC=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(if $(3),SBT_SPEF=$(3)) \
    SBT_LIBERTY="$(STD_SLOW_LIB) $(MACRO_SLOW_LIB)" $(call pnr_script,flow/check_clock.tcl)

# Timing of a stage at the slow and the fast corner
# $(1) database, $(2) report stem.
define report_timing
for corner in slow fast; do \
    if [ $$corner = slow ]; then libs="$(STD_SLOW_LIB) $(MACRO_SLOW_LIB)"; \
    else libs="$(STD_FAST_LIB) $(MACRO_FAST_LIB)"; fi; \
    env SBT_ODB=$(1) SBT_SDC=constraints/sbt.sdc SBT_CORNER=$$corner SBT_LIBERTY="$$libs" \
        PLATFORM_DIR=$(PLATFORM_DIR) $(call pnr_script,flow/report_timing.tcl) > $(2)_$$corner.rpt 2>&1 || exit 1; \
    grep -h "^timing:\|^tns\|^wns\|^worst slack" $(2)_$$corner.rpt; \
done
endef

ifeq ($(SBT_ECO_START),)
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(STAMPS)/cts.inputs
	@echo "cts: log in $(BUILD)/flow/cts.log"
	@$(ORFS) do-cts > $(BUILD)/flow/cts.log 2>&1 || { tail -20 $(BUILD)/flow/cts.log; exit 1; }
	@env SBT_ODB=$(RESULTS)/4_cts.odb SBT_DEF=$@.new $(call pnr_script,flow/write_def.tcl) \
	    > $(BUILD)/flow/cts_def.log 2>&1
	@$(call report_timing,$(RESULTS)/4_cts.odb,$(BUILD)/flow/cts_timing)
	@$(call check_clock,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.sdc) > $(BUILD)/flow/cts_clock.rpt 2>&1; \
	    status=$$?; grep "^check_clock" $(BUILD)/flow/cts_clock.rpt; exit $$status
	@mv $@.new $@

$(STAMPS)/cts.inputs: $(RESULTS)/3_place.def FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/route.mk constraints/sbt.sdc \
	    $(FLOW_SETTINGS) $(CTS_SCRIPTS) -- '$(ORFS)' '$(PNR_VERSION)' '$(CTS_ARGS)'

# Global route with repair and antenna diodes
# The router stops on overflow, and detailed routing starts only from a global route
# without it.
grt: $(RESULTS)/5_1_grt.odb.done

$(RESULTS)/5_1_grt.odb.done: $(STAMPS)/grt.inputs
	@echo "grt: log in $(BUILD)/flow/grt.log"
	@$(ORFS) do-5_1_grt > $(BUILD)/flow/grt.log 2>&1 || { tail -20 $(BUILD)/flow/grt.log; exit 1; }
	@grep -h "^Total " $(BUILD)/flow/grt.log | tail -1 | awk '{print "grt: overflow", $$5, $$6, $$7, $$8, $$9}'
	@grep -h -A2 "report_tns\|report_wns\|report_worst_slack" $(REPORTS)/5_global_route.rpt | grep "^tns\|^wns\|^worst"
	@touch $@

$(STAMPS)/grt.inputs: $(RESULTS)/4_cts.def FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/route.mk $(GRT_SCRIPTS) -- \
	    '$(ORFS)' '$(PNR_VERSION)'

# Detailed route, antenna repair and fill cells
# Routing starts only where the global route meets setup within 0.1 ns.
route: $(RESULTS)/5_route.odb.done

$(RESULTS)/5_route.odb.done: $(STAMPS)/route.inputs
	@awk '/^worst slack max/ { if ($$4 < -0.1) { print "route: global route misses setup by " -$$4 " ns"; exit 1 } }' \
	    $(REPORTS)/5_global_route.rpt
	@echo "route: log in $(BUILD)/flow/route.log"
	@$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/flow/route.log 2>&1 || \
	    { tail -20 $(BUILD)/flow/route.log; exit 1; }
	@grep -h "DRT-0199\|ANT-0002\|ANT-0001" $(BUILD)/flow/route.log | tail -3
	@touch $@

$(STAMPS)/route.inputs: $(RESULTS)/5_1_grt.odb.done FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/route.mk -- '$(ORFS)' '$(PNR_VERSION)'

else
# Start of the ECO
# The start is the routed database that make rebuilds for the released level from the
# frozen sources, with the release's thread count. It must equal the release byte for
# byte, or the ECO stops before any edit, because a rebuilt start that differs would
# make the ECO a new implementation.
ECO_START_RESULTS = build/$(SBT_ECO_START)/flow/results/ihp-sg13g2/$(SBT_ECO_START)/base
ECO_CHECKSUMS = eco/$(SBT_ECO_START)_start.sha256
ECO_WORK = $(BUILD)/eco
ECO_START_THREADS = 8
.PHONY: eco-start eco-start-bad eco-checksums

eco-start:
	@echo "eco-start: rebuilding $(SBT_ECO_START) from the frozen sources"
	@$(MAKE) --no-print-directory LEVEL=$(SBT_ECO_START) SBT_ECO_START= THREADS=$(ECO_START_THREADS) gds
	@flow/eco_start.sh $(ECO_CHECKSUMS) $(ECO_START_RESULTS)

eco-start-bad:
	@mkdir -p $(ECO_WORK)/start-bad
	@echo "$@: the start check must refuse a start with one cell moved by 0.48 um"
	@perl -pe 'if (!$$moved && s/\+ PLACED \( (\d+) /"+ PLACED ( " . ($$1 + 480) . " "/e) { $$moved = 1 }' \
	    $(ECO_START_RESULTS)/6_final.def > $(ECO_WORK)/start-bad/6_final.def
	@cp $(ECO_START_RESULTS)/6_final.v $(ECO_WORK)/start-bad/6_final.v
	@if cmp -s $(ECO_START_RESULTS)/6_final.def $(ECO_WORK)/start-bad/6_final.def; then \
	    echo "$@: FAIL, the changed start is the same as the rebuilt one"; exit 1; fi
	@if flow/eco_start.sh $(ECO_CHECKSUMS) $(ECO_WORK)/start-bad > $(ECO_WORK)/start-bad/check.log 2>&1; then \
	    cat $(ECO_WORK)/start-bad/check.log; echo "$@: FAIL, the check passed a changed start"; exit 1; fi
	@cat $(ECO_WORK)/start-bad/check.log
	@grep -q "^eco-start: FAIL 6_final.def differs" $(ECO_WORK)/start-bad/check.log || \
	    { echo "$@: FAIL, the check failed for another reason"; exit 1; }
	@echo "$@: pass, the check stopped the ECO on the changed start"

# Checksums of the released start, written once from the release
eco-checksums:
	@$(MAKE) --no-print-directory LEVEL=$(SBT_ECO_START) SBT_ECO_START= THREADS=$(ECO_START_THREADS) gds
	@{ echo "# Routed $(SBT_ECO_START) database of release 1.1, the start of the ECO of level $(LEVEL)"; \
	    echo "# Generated by make eco-checksums LEVEL=$(LEVEL) from the rebuilt start"; \
	    cd $(ECO_START_RESULTS) && sha256sum 6_final.def 6_final.v; } > $(ECO_CHECKSUMS)
	@cat $(ECO_CHECKSUMS)

# Edit, placement of the new cells and incremental global route
# The edit starts from the start's final database and never from its own results.
ECO_FILL_CELLS = $(call config_value,FILL_CELLS)
eco_env = SBT_ROOT=$(CURDIR) SBT_CHANNELS=$(SBT_CHANNELS) SBT_PCLK_CHAIN=$(call config_value,SBT_PCLK_CHAIN) \
    MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
    SBT_CLOCK_LAYERS=$(SBT_CLOCK_LAYERS) SBT_FILL_CELLS="$(ECO_FILL_CELLS)" SBT_ECO_GUIDES=$(PLACED).guide

place: $(PLACED).def

$(PLACED).def: $(STAMPS)/eco-edit.inputs
	@mkdir -p $(RESULTS) $(ECO_WORK)
	@echo "eco-edit: log in $(ECO_WORK)/edit.log"
	@env $(eco_env) SBT_START_ODB=$(ECO_START_RESULTS)/6_final.odb SBT_ECO_ODB=$(PLACED).odb \
	    SBT_ECO_LIST=$(ECO_WORK)/changes.txt $(call pnr_script,flow/eco1_edit.tcl) > $(ECO_WORK)/edit.log 2>&1 || \
	    { tail -20 $(ECO_WORK)/edit.log; exit 1; }
	@grep "^eco1_edit:" $(ECO_WORK)/edit.log | grep -v "^eco1_edit: placed"
	@env SBT_ODB=$(PLACED).odb SBT_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(ECO_WORK)/edit_def.log 2>&1

# The patched synthesis comes first, because sign-off proves the ECO against it.
$(STAMPS)/eco-edit.inputs: eco-start $(KIT_MANIFEST) $(SYNTH_NETLIST) FORCE
	@flow/hash_inputs.sh $@ $(ECO_START_RESULTS)/6_final.odb flow/eco1_edit.tcl flow/fastroute.tcl flow/config.mk \
	    -- '$(eco_env)' '$(PNR_VERSION)'

# Detailed route, antennas and fill
route: $(RESULTS)/5_route.odb.done

$(RESULTS)/5_route.odb.done: $(STAMPS)/eco-route.inputs
	@echo "eco-route: log in $(ECO_WORK)/route.log"
	@env $(eco_env) SBT_ECO_PLACED=$(PLACED).odb SBT_ECO_ROUTED=$(RESULTS)/5_route.odb \
	    SBT_ECO_DRC=$(ECO_WORK)/route_drc.rpt $(call pnr_script,flow/eco1_route.tcl) > $(ECO_WORK)/route.log 2>&1 || \
	    { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@cp $(ECO_START_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	@grep -h "DRT-0199\|ANT-0002\|ANT-0001\|DPL-0001\|^eco1_route" $(ECO_WORK)/route.log | tail -4
	@touch $@

$(STAMPS)/eco-route.inputs: $(PLACED).def FORCE
	@flow/hash_inputs.sh $@ $(PLACED).odb $(PLACED).guide $(ECO_START_RESULTS)/5_route.sdc flow/eco1_route.tcl \
	    -- '$(eco_env)' '$(PNR_VERSION)'
endif

# Final database, DEF, netlist, parasitics and the merged GDS
gds: $(RESULTS)/6_final.gds.done

$(RESULTS)/6_final.gds.done: $(STAMPS)/gds.inputs
	@echo "gds: log in $(BUILD)/flow/gds.log"
	@$(ORFS) do-finish do-gds > $(BUILD)/flow/gds.log 2>&1 || { tail -20 $(BUILD)/flow/gds.log; exit 1; }
	@ls -l $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v | awk '{print "gds:", $$5, $$9}'
	@$(call check_clock,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,$(RESULTS)/6_final.spef) \
	    > $(BUILD)/flow/final_clock.rpt 2>&1; status=$$?; grep "^check_clock" $(BUILD)/flow/final_clock.rpt; exit $$status
	@touch $@

$(STAMPS)/gds.inputs: $(RESULTS)/5_route.odb.done FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/route.mk $(KIT_MANIFEST) \
	    flow/check_clock.tcl flow/clock_arrival.tcl -- '$(ORFS)' '$(PNR_VERSION)'

# Views for the chip
# Each corner's timing model is written in a session of its own, since with several
# corners loaded a model takes another corner's delays. Their constraints leave out the
# driving cells, which name the slow library and would count in every arc.
# The constraints of each mode are written from constraints/sbt.sdc with the mean clock
# arrivals as plain values, so that they need neither sign-off's helper nor SIGNOFF_MODE.
# The arrivals are measured with the kit's libraries, which a chip session reads with the
# views. The flow's copies are an older revision and move them by a few ps.
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEWS_WORK = $(BUILD)/views-work
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl
VIEW_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
STA = sta -no_splash -threads $(THREADS) -exit

# Flow and kit Liberty of a corner
view_liberty = $(if $(filter slow,$(1)),$(STD_SLOW_LIB) $(MACRO_SLOW_LIB),$(if \
    $(filter typ,$(1)),$(STD_TYP_LIB) $(MACRO_TYP_LIB),$(STD_FAST_LIB) $(MACRO_FAST_LIB)))
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_liberty = $(KIT_LIBS)/sg13g2_stdcell/lib/$(notdir $(firstword $(call view_liberty,$(1)))) \
    $(KIT_LIBS)/sg13g2_sram/lib/$(notdir $(lastword $(call view_liberty,$(1))))

views: $(VIEWS)/sbt_top.lef

$(VIEWS)/sbt_top.lef: $(STAMPS)/views.inputs
	@echo "views: logs in $(VIEWS_WORK)"
	@rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	@sed '/^set_driving_cell/d' $(RESULTS)/6_final.sdc > $(VIEWS_WORK)/model.sdc
	@cp $(RESULTS)/6_final.gds $(VIEWS)/sbt_top.gds
	@cp $(RESULTS)/6_final.spef $(VIEWS)/sbt_top.spef
	@cp $(PIN_ORDER) $(VIEWS)/sbt_top.pins
	@set -e; for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libs="$(call view_liberty,slow)";; \
	        typ) libs="$(call view_liberty,typ)";; \
	        fast) libs="$(call view_liberty,fast)";; \
	    esac; \
	    env SBT_LIBERTY="$$libs" SBT_ODB=$(RESULTS)/6_final.odb SBT_SDC=$(VIEWS_WORK)/model.sdc \
	        SBT_SPEF=$(VIEWS)/sbt_top.spef SBT_LIB=$(VIEWS)/sbt_top_$$corner.lib \
	        $$([ $$corner = slow ] && echo SBT_LEF=$(VIEWS)/sbt_top.lef.new SBT_NETLIST=$(VIEWS)/sbt_top.v) \
	        SBT_REMOVE_CELLS="$(VIEW_FILL_CELLS)" \
	        $(call pnr_script,flow/write_views.tcl) > $(VIEWS_WORK)/$$corner.log 2>&1 || \
	        { tail -5 $(VIEWS_WORK)/$$corner.log; exit 1; }; \
	    grep -h "^write_views:" $(VIEWS_WORK)/$$corner.log; \
	done
	@echo "views: mean clock arrivals in each mode and corner"
	@set -e; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libs="$(call kit_liberty,slow)";; \
	        typ) libs="$(call kit_liberty,typ)";; \
	        fast) libs="$(call kit_liberty,fast)";; \
	    esac; \
	    log=$(VIEWS_WORK)/arrival_$${mode}_$$corner.log; \
	    env SBT_LIBERTY="$$libs" SBT_NETLIST=$(VIEWS)/sbt_top.v SBT_SPEF=$(VIEWS)/sbt_top.spef \
	        SBT_SDC=constraints/sbt.sdc SBT_MODE=$$mode SBT_CORNER=$$corner \
	        $(STA) flow/mean_arrival.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -h "^mean_arrival: $$mode" $$log >> $(VIEWS_WORK)/arrivals.txt; \
	done; done
	@cat $(VIEWS_WORK)/arrivals.txt
	@for mode in $(VIEW_MODES); do \
	    tclsh flow/handoff_sdc.tcl constraints/sbt.sdc $$mode $(VIEWS_WORK)/arrivals.txt \
	        $(VIEWS)/sbt_top_$$mode.sdc || exit 1; \
	done
	@mv $@.new $@

$(STAMPS)/views.inputs: $(RESULTS)/6_final.gds.done FORCE
	@flow/hash_inputs.sh $@ $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef \
	    $(RESULTS)/6_final.gds flow/write_views.tcl flow/mean_arrival.tcl flow/handoff_sdc.tcl \
	    constraints/sbt.sdc $(SIGNOFF_SDC_HELPER) $(PIN_ORDER) $(FLOW_SETTINGS) $(foreach corner,$(VIEW_CORNERS), \
	    $(call kit_liberty,$(corner))) -- '$(PNR_VERSION)'

# Check of each view against the routed block
# The checks read the views and the routed block as they are and never rebuild them, so
# run make views first. Every check runs even after a failure, so that one run lists
# every miss.
.PHONY: views-check views-check-lef views-check-liberty views-check-sdc views-check-bad
VIEWS_CHECK = $(BUILD)/views-check
VIEW_CHECKS = views-check-lef views-check-liberty views-check-sdc

views-check:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL$$failed"; exit 1; fi; \
	echo "views-check: pass, abstract, timing models at $(VIEW_CORNERS) and constraints in $(VIEW_MODES)"

# Abstract against the outline, pin order and supply straps
check_lef = env SBT_CONFIG="$(FLOW_SETTINGS)" SBT_PIN_ORDER=$(PIN_ORDER) SBT_PIN_SCRIPT=flow/pins.tcl \
    SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(RESULTS)/6_final.def SBT_ABSTRACT=$(1) \
    $(OPENROAD) scripts/check_lef.tcl

views_built = test -f $(VIEWS)/sbt_top.lef || { echo "$@: FAIL, no views in $(VIEWS), run make views"; exit 1; }

views-check-lef:
	@$(views_built)
	@mkdir -p $(VIEWS_CHECK)
	@$(call check_lef,$(VIEWS)/sbt_top.lef) > $(VIEWS_CHECK)/lef.log 2>&1; status=$$?; \
	    grep "^check_lef" $(VIEWS_CHECK)/lef.log || tail -5 $(VIEWS_CHECK)/lef.log; exit $$status

# Timing models against the block's own port timing
# A few ports of each interface are compared, within 10 ps. The models come from the
# router's timer and the block is timed in OpenROAD on the same parasitics, and the two
# differ by up to 8 ps on most port paths (0.2% of a 4 ns path). On a path through an
# sg13g2_a22oi_1 they resolve its state-dependent arcs apart, which left the model's hold
# of rec_ready 14 to 17 ps larger than the block's at sbt4 and 33 ps larger at
# sbt4_compact, where the arc from A1 to a falling Y sees a 0.16 ns slew and reads
# 0.1385 ns in the router's timer against 0.1676 ns in OpenROAD. A model may therefore
# lie up to 40 ps on its safe side, where it only asks more of the chip. The scan enable
# and mode carry no input delay, so the block's report has nothing to compare there.
VIEW_SAMPLE_PORTS = smp_i[0] smp_i[11] smp_q[6] smp_valid rec_ready rec_valid rec_data[0] rec_data[63] \
    apb_psel apb_paddr[11] apb_pwdata[0] apb_prdata[31] apb_pready apb_pslverr \
    scan_in[0] scan_in[7] scan_out[0] scan_out[7]
LIBERTY_TOLERANCE = 0.010
LIBERTY_PESSIMISM = 0.040

$(VIEWS_CHECK)/ports_%.txt: $(VIEWS)/sbt_top_%.lib scripts/port_timing.tcl
	@mkdir -p $(VIEWS_CHECK)
	@echo "views-check-liberty: timing the routed block at the $* corner"
	@env SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_LIBERTY="$(call view_liberty,$*)" \
	    SBT_DEF=$(RESULTS)/6_final.def SBT_SPEF=$(RESULTS)/6_final.spef SBT_SDC=$(VIEWS_WORK)/model.sdc \
	    SBT_CORNER=$* SBT_PORTS='$(VIEW_SAMPLE_PORTS)' $(OPENROAD) scripts/port_timing.tcl > $@.log 2>&1 || \
	    { tail -5 $@.log; exit 1; }
	@grep "^port_timing:" $@.log > $@

views-check-liberty:
	@$(views_built)
	@$(MAKE) --no-print-directory -s $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK)/ports_$(corner).txt)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_CHECK)/liberty_$$corner.log; \
	    python3 scripts/check_liberty.py --liberty $(VIEWS)/sbt_top_$$corner.lib \
	        --timing $(VIEWS_CHECK)/ports_$$corner.txt --sdc $(VIEWS_WORK)/model.sdc \
	        --tolerance $(LIBERTY_TOLERANCE) --pessimism $(LIBERTY_PESSIMISM) > $$log 2>&1 || failed="$$failed $$corner"; \
	    grep "^check_liberty: \(FAIL\|[a-z]* worst\|pass [a-z]* corner\)" $$log || tail -5 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check-liberty: FAIL at$$failed"; exit 1; fi; \
	echo "views-check-liberty: pass at $(VIEW_CORNERS)"

# Constraints in a session of the views and the kit alone
# Each mode and corner is read twice with the kit's libraries, once from the views and
# once from the project's constraints as sign-off reads them, and the two sessions'
# constraints must agree.
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS_CHECK)/sdc/handoff_%.log: $(VIEWS)/sbt_top.v scripts/sdc_session.tcl
	@mkdir -p $(VIEWS_CHECK)/sdc
	@echo "views-check-sdc: $(call view_mode,$*) mode at the $(call view_corner,$*) corner from the views"
	@env SBT_LIBERTY="$(call kit_liberty,$(call view_corner,$*)) $(VIEWS)/sbt_top_$(call view_corner,$*).lib" \
	    SBT_VIEWS=$(VIEWS) SBT_MODE=$(call view_mode,$*) SBT_CORNER=$(call view_corner,$*) \
	    SBT_WRITE_SDC=$(@:.log=.sdc) $(STA) scripts/sdc_session.tcl > $@.new 2>&1 || \
	    { tail -5 $@.new; exit 1; }
	@mv $@.new $@

$(VIEWS_CHECK)/sdc/project_%.log: $(VIEWS)/sbt_top.v flow/mean_arrival.tcl constraints/sbt.sdc
	@mkdir -p $(VIEWS_CHECK)/sdc
	@echo "views-check-sdc: $(call view_mode,$*) mode at the $(call view_corner,$*) corner from constraints/sbt.sdc"
	@env SBT_LIBERTY="$(call kit_liberty,$(call view_corner,$*))" SBT_NETLIST=$(VIEWS)/sbt_top.v \
	    SBT_SPEF=$(VIEWS)/sbt_top.spef SBT_SDC=constraints/sbt.sdc SBT_MODE=$(call view_mode,$*) \
	    SBT_CORNER=$(call view_corner,$*) SBT_WRITE_SDC=$(@:.log=.sdc) $(STA) flow/mean_arrival.tcl > $@.new 2>&1 || \
	    { tail -5 $@.new; exit 1; }
	@mv $@.new $@

VIEW_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

views-check-sdc:
	@$(views_built)
	@$(MAKE) --no-print-directory -s $(foreach session,$(VIEW_SESSIONS),$(VIEWS_CHECK)/sdc/handoff_$(session).log \
	    $(VIEWS_CHECK)/sdc/project_$(session).log)
	@python3 scripts/check_sdc.py --views $(VIEWS) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --sessions $(VIEWS_CHECK)/sdc --kit $(KIT_LIBS) > $(VIEWS_CHECK)/sdc.log 2>&1; status=$$?; \
	    cat $(VIEWS_CHECK)/sdc.log; exit $$status

# Each check must refuse a broken copy of its view
VIEWS_BAD = $(VIEWS_CHECK)/bad

views-check-bad:
	@$(views_built)
	@$(MAKE) --no-print-directory -s $(VIEWS_CHECK)/ports_slow.txt
	@mkdir -p $(VIEWS_BAD)
	@echo "views-check-bad: the LEF check must refuse tests/cases/lef_pin_wrong_edge.sed"
	@width=$$(awk '$$1 == "SIZE" { print $$2; exit }' $(VIEWS)/sbt_top.lef); \
	inner=$$(echo "$$width - 0.72" | bc); \
	sed -e "s/WIDTH/$$width/; s/INNER/$$inner/" tests/cases/lef_pin_wrong_edge.sed > $(VIEWS_BAD)/lef_pin_wrong_edge.sed; \
	sed -f $(VIEWS_BAD)/lef_pin_wrong_edge.sed $(VIEWS)/sbt_top.lef > $(VIEWS_BAD)/sbt_top.lef
	@if cmp -s $(VIEWS)/sbt_top.lef $(VIEWS_BAD)/sbt_top.lef; then \
	    echo "views-check-bad: FAIL, the case left the abstract as it was"; exit 1; fi
	@if $(call check_lef,$(VIEWS_BAD)/sbt_top.lef) > $(VIEWS_BAD)/lef.log 2>&1; then \
	    echo "views-check-bad: FAIL, the LEF check passed a pin on the wrong edge"; exit 1; fi
	@grep "check_lef: FAIL pins: smp_valid lies on the east edge" $(VIEWS_BAD)/lef.log || \
	    { tail -5 $(VIEWS_BAD)/lef.log; echo "views-check-bad: FAIL, the LEF check failed for another reason"; exit 1; }
	@echo "views-check-bad: the Liberty check must refuse tests/cases/liberty_setup_shift.sed"
	@sed -f tests/cases/liberty_setup_shift.sed $(VIEWS)/sbt_top_slow.lib > $(VIEWS_BAD)/sbt_top_slow.lib
	@if python3 scripts/check_liberty.py --liberty $(VIEWS_BAD)/sbt_top_slow.lib --timing $(VIEWS_CHECK)/ports_slow.txt \
	        --sdc $(VIEWS_WORK)/model.sdc --tolerance $(LIBERTY_TOLERANCE) --pessimism $(LIBERTY_PESSIMISM) > $(VIEWS_BAD)/liberty.log 2>&1; then \
	    echo "views-check-bad: FAIL, the Liberty check passed a shifted setup"; exit 1; fi
	@grep "check_liberty: FAIL smp_i\[0\] setup clk rise" $(VIEWS_BAD)/liberty.log || \
	    { tail -5 $(VIEWS_BAD)/liberty.log; echo "views-check-bad: FAIL, the Liberty check failed for another reason"; exit 1; }
	@echo "views-check-bad: the Liberty check must refuse tests/cases/liberty_setup_optimistic.sed"
	@sed -f tests/cases/liberty_setup_optimistic.sed $(VIEWS)/sbt_top_slow.lib > $(VIEWS_BAD)/sbt_top_slow.lib
	@if python3 scripts/check_liberty.py --liberty $(VIEWS_BAD)/sbt_top_slow.lib --timing $(VIEWS_CHECK)/ports_slow.txt \
	        --sdc $(VIEWS_WORK)/model.sdc --tolerance $(LIBERTY_TOLERANCE) --pessimism $(LIBERTY_PESSIMISM) > $(VIEWS_BAD)/liberty.log 2>&1; then \
	    echo "views-check-bad: FAIL, the Liberty check passed an optimistic setup"; exit 1; fi
	@grep "check_liberty: FAIL smp_i\[0\] setup clk rise" $(VIEWS_BAD)/liberty.log || \
	    { tail -5 $(VIEWS_BAD)/liberty.log; echo "views-check-bad: FAIL, the Liberty check failed for another reason"; exit 1; }
	@echo "views-check-bad: the SDC check must refuse tests/cases/sdc_no_reason.sed"
	@mkdir -p $(VIEWS_BAD)/sdc
	@cp $(foreach mode,$(VIEW_MODES),$(VIEWS)/sbt_top_$(mode).sdc) $(VIEWS_BAD)/sdc
	@sed -i -f tests/cases/sdc_no_reason.sed $(VIEWS_BAD)/sdc/sbt_top_func.sdc
	@if python3 scripts/check_sdc.py --views $(VIEWS_BAD)/sdc --modes $(VIEW_MODES) > $(VIEWS_BAD)/sdc.log 2>&1; then \
	    echo "views-check-bad: FAIL, the SDC check passed exceptions without a reason"; exit 1; fi
	@grep "check_sdc: FAIL sbt_top_func.sdc line [0-9]*: set_max_delay has no reason" $(VIEWS_BAD)/sdc.log || \
	    { tail -5 $(VIEWS_BAD)/sdc.log; echo "views-check-bad: FAIL, the SDC check failed for another reason"; exit 1; }
	@echo "views-check-bad: pass, each check refused its broken view"

# Abstract against the level whose chip slot it shares
# A level that can take another level's place in the chip names it in SBT_SAME_ABSTRACT_AS.
# That level's abstract is read from its own build folder and never built from here, so
# run make gds views at both levels first.
.PHONY: views-same views-same-bad
SAME_LEVEL = $(SBT_SAME_ABSTRACT_AS)
SAME_ABSTRACT = build/$(SAME_LEVEL)/views/sbt_top.lef
VIEWS_SAME = $(BUILD)/checks/views-same

# $(1) abstract, $(2) log
compare_abstract = python3 scripts/compare_abstract.py --reference $(SAME_ABSTRACT) --abstract $(1) \
    --names $(SAME_LEVEL) $(LEVEL) > $(2) 2>&1

same_abstract_built = test -n "$(SAME_LEVEL)" || { echo "$@: FAIL, $(LEVEL) names no level in SBT_SAME_ABSTRACT_AS"; exit 1; }; \
    test -f $(SAME_ABSTRACT) || \
    { echo "$@: FAIL, no $(SAME_ABSTRACT), run make gds views LEVEL=$(SAME_LEVEL)"; exit 1; }

views-same:
	@$(same_abstract_built)
	@$(views_built)
	@mkdir -p $(VIEWS_SAME)
	@echo "views-same: $(VIEWS)/sbt_top.lef against $(SAME_ABSTRACT), log in $(VIEWS_SAME)/compare.log"
	@$(call compare_abstract,$(VIEWS)/sbt_top.lef,$(VIEWS_SAME)/compare.log); status=$$?; \
	cat $(VIEWS_SAME)/compare.log; \
	if [ $$status -ne 0 ] || ! $(call closing_pass,$(VIEWS_SAME)/compare.log); then \
	    echo "views-same: FAIL, the abstract of $(LEVEL) differs from that of $(SAME_LEVEL)"; exit 1; fi
	@echo "views-same: pass, $(LEVEL) has the size, pins and pin shapes of $(SAME_LEVEL)"

views-same-bad:
	@$(same_abstract_built)
	@$(views_built)
	@mkdir -p $(VIEWS_SAME)/bad
	@$(call apply_case,tests/cases/abstract_pin_moved.sed,$(VIEWS)/sbt_top.lef,$(VIEWS_SAME)/bad/sbt_top.lef,$@)
	@echo "$@: the comparison must refuse tests/cases/abstract_pin_moved.sed"
	@if $(call compare_abstract,$(VIEWS_SAME)/bad/sbt_top.lef,$(VIEWS_SAME)/bad/compare.log) || \
	    $(call closing_pass,$(VIEWS_SAME)/bad/compare.log); then \
	    cat $(VIEWS_SAME)/bad/compare.log; echo "$@: FAIL, the comparison passed a moved pin"; exit 1; fi
	@grep "FAIL\|passed, .* failed$$" $(VIEWS_SAME)/bad/compare.log
	@grep -q "^compare_abstract: FAIL pin smp_valid: Metal3 RECT 0.005 " $(VIEWS_SAME)/bad/compare.log && \
	    tail -1 $(VIEWS_SAME)/bad/compare.log | grep -qx "6 passed, 1 failed" || \
	    { echo "$@: FAIL, the comparison failed for another reason"; exit 1; }
	@echo "$@: pass, the comparison refused smp_valid moved by 0.005 um"

# Port slack, slew and load of the routed block
# Each corner is timed in a session of its own, on sign-off's extraction where sign-off
# has run and on the flow's otherwise. The report reads the routed block as it is and
# never rebuilds it, so run make gds first.
.PHONY: port-report port-report-bad
PORT_REPORT = $(BUILD)/checks/port-report
PORT_CORNERS = slow fast
PORT_LIBERTY_slow = $(STD_SLOW_LIB) $(MACRO_SLOW_LIB)
PORT_LIBERTY_fast = $(STD_FAST_LIB) $(MACRO_FAST_LIB)
PORT_SPEF_slow = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef) $(RESULTS)/6_final.spef)
PORT_SPEF_fast = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef) $(RESULTS)/6_final.spef)

# $(1) corner, $(2) constraints, $(3) log
port_report = env SBT_CORNER=$(1) SBT_LIBERTY="$(PORT_LIBERTY_$(1))" SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" \
    SBT_DEF=$(RESULTS)/6_final.def SBT_SPEF=$(PORT_SPEF_$(1)) SBT_SDC=$(2) \
    $(OPENROAD) scripts/port_report.tcl > $(3) 2>&1

routed_block = test -f $(RESULTS)/6_final.def || { echo "$@: FAIL, no $(RESULTS)/6_final.def, run make gds"; exit 1; }

port-report:
	@$(routed_block)
	@mkdir -p $(PORT_REPORT)
	@failed=""; \
	$(foreach corner,$(PORT_CORNERS), \
	echo "port-report: $(corner) corner on $(PORT_SPEF_$(corner)), log in $(PORT_REPORT)/$(corner).log"; \
	$(call port_report,$(corner),constraints/sbt.sdc,$(PORT_REPORT)/$(corner).log); status=$$?; \
	grep "^port-report: $(corner): FAIL" $(PORT_REPORT)/$(corner).log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "^port-report: $(corner): pass$$" $(PORT_REPORT)/$(corner).log; then \
	    tail -2 $(PORT_REPORT)/$(corner).log; failed="$$failed $(corner)"; fi;) \
	if [ -n "$$failed" ]; then echo "port-report: FAIL at$$failed"; exit 1; fi
	@grep -h "^port-report: slow: [a-z_*]*: \(setup\|slew\|load\|own\|buffer\)\|^port-report: fast: [a-z_*]*: hold" \
	    $(PORT_REPORT)/slow.log $(PORT_REPORT)/fast.log
	@grep -h "^port-report: slow: \(outputs by\|farthest\|reach no\)" $(PORT_REPORT)/slow.log
	@echo "port-report: pass at $(PORT_CORNERS)"

port-report-bad:
	@$(routed_block)
	@mkdir -p $(PORT_REPORT)/bad
	@sed -f tests/cases/port_load_over_limit.sed constraints/sbt.sdc > $(PORT_REPORT)/bad/sbt.sdc
	@if cmp -s constraints/sbt.sdc $(PORT_REPORT)/bad/sbt.sdc; then \
	    echo "$@: FAIL, tests/cases/port_load_over_limit.sed no longer changes constraints/sbt.sdc"; exit 1; fi
	@echo "$@: the report must refuse tests/cases/port_load_over_limit.sed"
	@if $(call port_report,slow,$(PORT_REPORT)/bad/sbt.sdc,$(PORT_REPORT)/bad/slow.log); then \
	    echo "$@: FAIL, the report passed loads over the limits"; exit 1; fi
	@grep "^port-report: slow: FAIL rec_ready: the driving sg13g2_buf_1 sees" $(PORT_REPORT)/bad/slow.log && \
	    grep -m1 "^port-report: slow: FAIL rec_valid: max capacitance" $(PORT_REPORT)/bad/slow.log || \
	    { tail -5 $(PORT_REPORT)/bad/slow.log; echo "$@: FAIL, the report failed for another reason"; exit 1; }
	@echo "$@: pass, the report refused the loads over the limits"

# Hold into the macros at the fast corner
# The macros need 0.32 to 0.37 ns of hold there, and the flow repairs them with more
# margin than the rest (flow/route.mk). The report lists the three worst paths into each
# macro on sign-off's extraction where sign-off has run, and fails under 0.05 ns.
.PHONY: macro-hold macro-hold-bad
MACRO_HOLD = $(BUILD)/checks/macro-hold
MACRO_HOLD_LIMIT = 0.05

# $(1) constraints, $(2) log
macro_hold = env SBT_CORNER=fast SBT_HOLD_LIMIT=$(MACRO_HOLD_LIMIT) SBT_LIBERTY="$(PORT_LIBERTY_fast)" \
    SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(RESULTS)/6_final.def SBT_SPEF=$(PORT_SPEF_fast) SBT_SDC=$(1) \
    $(OPENROAD) scripts/macro_hold.tcl > $(2) 2>&1

macro-hold:
	@$(routed_block)
	@mkdir -p $(MACRO_HOLD)
	@echo "macro-hold: fast corner on $(PORT_SPEF_fast), log in $(MACRO_HOLD)/fast.log"
	@$(call macro_hold,constraints/sbt.sdc,$(MACRO_HOLD)/fast.log); status=$$?; \
	grep "^macro-hold: fast: \(FAIL\|worst\)" $(MACRO_HOLD)/fast.log; \
	if [ $$status -ne 0 ] || ! grep -q "^macro-hold: fast: pass$$" $(MACRO_HOLD)/fast.log; then \
	    tail -2 $(MACRO_HOLD)/fast.log; echo "macro-hold: FAIL"; exit 1; fi
	@echo "macro-hold: pass"

macro-hold-bad:
	@$(routed_block)
	@mkdir -p $(MACRO_HOLD)/bad
	@sed -f tests/cases/macro_hold_tight.sed constraints/sbt.sdc > $(MACRO_HOLD)/bad/sbt.sdc
	@echo "$@: the report must refuse tests/cases/macro_hold_tight.sed"
	@if $(call macro_hold,$(MACRO_HOLD)/bad/sbt.sdc,$(MACRO_HOLD)/bad/fast.log); then \
	    echo "$@: FAIL, the report passed hold 0.35 ns tighter at the macros"; exit 1; fi
	@grep "^macro-hold: fast: FAIL worst" $(MACRO_HOLD)/bad/fast.log || \
	    { tail -5 $(MACRO_HOLD)/bad/fast.log; echo "$@: FAIL, the report failed for another reason"; exit 1; }
	@echo "$@: pass, the report refused the tighter hold"

# Floorplan and scan check of the placed design
# $(1) pin order, $(2) DEF if not the placed one.
check_floorplan = env SBT_CONFIG="$(FLOW_SETTINGS)" SBT_SCAN_CELLS=flow/scan_cells.txt SBT_PIN_ORDER=$(1) \
    SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(or $(2),$(PLACED).def) \
    SBT_STD_AREA=$$(sed -n 's/^SBT_STD_AREA = //p' $(FLOORPLAN_DIR)/outline.txt) \
    $(OPENROAD) flow/check_floorplan.tcl

check-floorplan: $(PLACED).def $(FLOORPLAN_DIR)/outline.txt
	@$(call check_floorplan,$(PIN_ORDER)) > $(FLOORPLAN_DIR)/check.log 2>&1; \
	    status=$$?; grep "^check" $(FLOORPLAN_DIR)/check.log; exit $$status

# The pin channels' soft blockages stand only where the level asks for them, and
# inferred clock gates only where synthesis infers them.
FLOORPLAN_BAD_CASES = far_port_buffer mux_register_off_centre gap_without_mouth north_pin_off_pitch \
    $(if $(SBT_PIN_CHANNEL_KEEPOUT),pin_channel_open) $(if $(filter 1,$(SBT_INFERRED_GATES)),gate_test_enable_tied)

check-floorplan-bad: $(RESULTS)/3_place.def $(FLOORPLAN_DIR)/outline.txt
	@echo "check-floorplan-bad: the check must refuse tests/cases/swapped_edges.pins"
	@if $(call check_floorplan,tests/cases/swapped_edges.pins) > $(FLOORPLAN_DIR)/check_bad.log 2>&1; then \
	    echo "check-floorplan-bad: FAIL, the check passed a pin order with swapped edges"; exit 1; fi
	@grep "check: FAIL pins" $(FLOORPLAN_DIR)/check_bad.log | head -3
	@grep -q "check: FAIL pins" $(FLOORPLAN_DIR)/check_bad.log || \
	    { echo "check-floorplan-bad: FAIL, the check failed for another reason"; exit 1; }
	@case " $(FLOORPLAN_BAD_CASES) " in *" gate_test_enable_tied "*) ;; *) echo "check-floorplan-bad:" \
	    "tests/cases/gate_test_enable_tied.tcl skipped, $(LEVEL) has no inferred clock gates";; esac
	@set -e; for case in $(FLOORPLAN_BAD_CASES); do \
	    case $$case in \
	        far_port_buffer) refusal="check: FAIL port_buffers: smp_valid meets its buffer";; \
	        mux_register_off_centre) refusal="check: FAIL registers";; \
	        gap_without_mouth) refusal="check: FAIL keepouts: no hard blockage with the";; \
	        north_pin_off_pitch) refusal="check: FAIL pins: 1 north pins off the";; \
	        pin_channel_open) refusal="check: FAIL keepouts: no soft blockage over the north pin channel";; \
	        gate_test_enable_tied) refusal="check: FAIL clock_gates: 1 of [0-9]* clock gates with the test enable off scan_en";; \
	    esac; \
	    echo "check-floorplan-bad: the check must refuse tests/cases/$$case.tcl"; \
	    env SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(RESULTS)/3_place.def \
	        SBT_BAD_DEF=$(FLOORPLAN_DIR)/$$case.def $(OPENROAD) tests/cases/$$case.tcl \
	        > $(FLOORPLAN_DIR)/$$case.log 2>&1 || { tail -5 $(FLOORPLAN_DIR)/$$case.log; exit 1; }; \
	    grep "^$$case:" $(FLOORPLAN_DIR)/$$case.log; \
	    if $(call check_floorplan,$(PIN_ORDER),$(FLOORPLAN_DIR)/$$case.def) > $(FLOORPLAN_DIR)/check_$$case.log 2>&1; then \
	        echo "check-floorplan-bad: FAIL, the check passed tests/cases/$$case.tcl"; exit 1; fi; \
	    grep "$$refusal" $(FLOORPLAN_DIR)/check_$$case.log || \
	        { grep "check: FAIL" $(FLOORPLAN_DIR)/check_$$case.log | head -3; \
	        echo "check-floorplan-bad: FAIL, the check failed for another reason"; exit 1; }; \
	done
	@echo "check-floorplan-bad: pass, the check refused the swapped edges and each broken layout"

# Cell area by unit and region, with the density map of the placed design
regions: $(PLACED).def
	@python3 scripts/region_areas.py --def $< --lef $(TECH_LEFS) $(MACRO_LEF) \
	    --core $$(sed -n 's/^export CORE_AREA = //p' $(FLOW_SETTINGS) | tail -1) --halo $(call config_value,SBT_MACRO_HALO)

# A build with the withdrawn macro must fail
withdrawn-test: $(KIT_MANIFEST)
	@echo "withdrawn-test: synthesizing tests/cases/withdrawn_macro.sv against the kit copy"
	@if $(call synthesize,sbt_withdrawn_bank,$(BUILD)/withdrawn,,tests/cases/withdrawn_macro.sv,$(KIT)); then \
	    echo "withdrawn-test: FAIL, the build with RM_IHPSG13_1P_2048x64_c2_bm_bist passed"; exit 1; fi
	@grep -q "RM_IHPSG13_1P_2048x64_c2_bm_bist" $(BUILD)/withdrawn/synth.log || \
	    { echo "withdrawn-test: FAIL, the build failed without naming the withdrawn macro"; exit 1; }
	@echo "withdrawn-test: pass, the build with RM_IHPSG13_1P_2048x64_c2_bm_bist failed:"
	@grep "RM_IHPSG13_1P_2048x64_c2_bm_bist" $(BUILD)/withdrawn/synth.log

# Inferred clock gates by unit
# Gates, the flops behind them and the enable registers left ungated, from the
# synthesized netlist and, once routed, from the final one.
.PHONY: gating-report

gating-report: $(SYNTH_NETLIST)
	@python3 scripts/gating_report.py $(SYNTH_NETLIST) --except $(SBT_CLOCK_GATE_EXCEPT)
	@if [ -f $(RESULTS)/6_final.v ]; then \
	    python3 scripts/gating_report.py $(RESULTS)/6_final.v --except $(SBT_CLOCK_GATE_EXCEPT); fi

# Clock gating checks on sign-off's extraction of the routed block
.PHONY: gating-slack
GATING_SLACK = $(BUILD)/checks/gating-slack
gating_slack = env SBT_CORNER=$(1) SBT_MODE=$(2) SBT_LIBERTY="$(PORT_LIBERTY_$(1))" SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" \
    SBT_DEF=$(RESULTS)/6_final.def SBT_SPEF=$(PORT_SPEF_$(1)) SBT_SDC=constraints/sbt.sdc \
    $(OPENROAD) scripts/gating_slack.tcl > $(GATING_SLACK)/$(1)_$(2).log 2>&1

gating-slack:
	@$(routed_block)
	@mkdir -p $(GATING_SLACK)
	@$(foreach corner,$(PORT_CORNERS),$(foreach mode,func shift, \
	    $(call gating_slack,$(corner),$(mode)) || { tail -3 $(GATING_SLACK)/$(corner)_$(mode).log; exit 1; }; \
	    grep "^gating-slack:" $(GATING_SLACK)/$(corner)_$(mode).log;))

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links, so it works in the real build folder.
equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(STAMPS)/equivalence.inputs
	@set -e; folder=$$(realpath $(BUILD))/equivalence; \
	rm -rf $$folder; mkdir -p $$folder/in; \
	echo "equivalence: placed netlist against the RTL in $$folder"; \
	env SBT_ODB=$(PLACED).odb SBT_NETLIST=$$folder/in/placed.v \
	    $(call pnr_script,flow/write_netlist.tcl) > $$folder/netlist.log 2>&1; \
	cp -R $(SYNTH_DIR)/stages $$folder/in/stages; \
	( $(call equivalence,$$folder,$(realpath $(MACRO_SLOW_LIB)),$(abspath $(RTL_FILES)),CHANNELS=$(CHANNELS)) ) || \
	    { tail -5 $$folder/equivalence.log; exit 1; }; \
	tail -3 $$folder/equivalence.log | tee $@

$(STAMPS)/equivalence.inputs: $(PLACED).def FORCE
	@flow/hash_inputs.sh $@ $(PLACED).odb $(RTL_FILES) flow/write_netlist.tcl tools/flow.mk \
	    -- CHANNELS=$(CHANNELS) '$(EQUIVALENCE_VERSION)'

# Equivalence of the routed netlist with the RTL
# Sign-off's RTL comparison leaves the products of the mixers and the voter to random
# cycles, so this proves the netlist that it reads with the recipe above. The target
# reads the routed layout as it is and never rebuilds it, so run make gds first.
EQUIVALENCE_ROUTED = $(BUILD)/equivalence-routed
.PHONY: equivalence-routed

equivalence-routed:
	@test -f $(RESULTS)/6_final.odb || { echo "equivalence-routed: FAIL, no $(RESULTS)/6_final.odb"; exit 1; }
	@set -e; mkdir -p $(EQUIVALENCE_ROUTED); folder=$$(realpath $(EQUIVALENCE_ROUTED)); \
	rm -rf $$folder; mkdir -p $$folder/in; \
	echo "equivalence-routed: $(RESULTS)/6_final.odb against the RTL in $$folder"; \
	env SBT_ODB=$(RESULTS)/6_final.odb SBT_NETLIST=$$folder/in/placed.v \
	    $(call pnr_script,flow/write_netlist.tcl) > $$folder/netlist.log 2>&1; \
	cp -R $(SYNTH_DIR)/stages $$folder/in/stages; \
	( $(call equivalence,$$folder,$(realpath $(MACRO_SLOW_LIB)),$(abspath $(RTL_FILES)),CHANNELS=$(CHANNELS)) ) || \
	    { tail -5 $$folder/equivalence.log; echo "equivalence-routed: FAIL"; exit 1; }; \
	tail -1 $$folder/equivalence.log

# Sign-off on the placed design
early: $(PLACED).def
	$(SIGNOFF) run $(SBT_SIGNOFF_CONFIG) --early $(PLACED).def --out $(BUILD)/signoff/early

# Bench, coverage and mutants through sign-off, in a folder of their own
QUICK_CHECKS = lock,design,bench,coverage,mutants
QUICK_JOBS = 8

signoff-quick: $(ECO_SOURCE_DONE)
	$(SIGNOFF) run $(SBT_SIGNOFF_CONFIG) --only $(QUICK_CHECKS) --out $(BUILD)/signoff/quick -j $(QUICK_JOBS)

# Supply feed points under the chip's TopMetal2 straps
# The pitch, width and first centre are the chip's, given in the block's frame, and
# each level's supply file is generated from them and the level's flow settings.
CHIP_STRAP_PITCH = 151.2
CHIP_STRAP_WIDTH = 10
CHIP_STRAP_OFFSET = 37.8
# An ECO level keeps its start's die and grid, so it keeps the start's supply file.
SUPPLY_SETTINGS = $(if $(SBT_ECO_START),flow/config.mk flow/$(SBT_ECO_START).mk,$(FLOW_SETTINGS))
supply_points = python3 scripts/supply_points.py --config $(SUPPLY_SETTINGS) --pitch $(CHIP_STRAP_PITCH) \
    --width $(CHIP_STRAP_WIDTH) --offset $(CHIP_STRAP_OFFSET) --output $(1)

supply:
	@$(call supply_points,$(SBT_SUPPLY_FILE))

supply-check:
	@mkdir -p $(BUILD)/supply
	@$(call supply_points,$(BUILD)/supply/supply.toml) > $(BUILD)/supply/supply.log
	@cmp -s $(SBT_SUPPLY_FILE) $(BUILD)/supply/supply.toml || \
	    { diff $(SBT_SUPPLY_FILE) $(BUILD)/supply/supply.toml | head -8; \
	    echo "supply-check: FAIL $(SBT_SUPPLY_FILE) is not what make supply writes"; exit 1; }
	@echo "supply-check: pass, $(SBT_SUPPLY_FILE) matches the flow settings of $(LEVEL)"

# Whole sign-off from a clean build
# Every check runs even after a failure, so that one run lists every miss. Only a
# SIGNOFF PASS verdict passes; OPEN, with items still pending, fails here.
SIGNOFF_CHECKS = supply-check history-latency scan-shift xprop-reset clock-tree em-check check-floorplan port-report port-report-bad \
    macro-hold macro-hold-bad withdrawn-test views-check equivalence-routed $(if $(SBT_ECO_START),eco-start-bad) \
    $(if $(SBT_SAME_ABSTRACT_AS),views-same views-same-bad)
SIGNOFF_ARGS = -j 12
SIGNOFF_OUT = $(BUILD)/signoff/$(LEVEL)

signoff signoff-record:
	@echo "$@: cleaning $(BUILD) and building $(LEVEL) from synthesis to the views"
	@$(MAKE) --no-print-directory clean
	@$(if $(SBT_ECO_START),$(MAKE) --no-print-directory LEVEL=$(SBT_ECO_START) SBT_ECO_START= clean)
	@$(MAKE) --no-print-directory gds views
	@$(if $(SBT_SAME_ABSTRACT_AS),$(MAKE) --no-print-directory LEVEL=$(SBT_SAME_ABSTRACT_AS) gds views)
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	echo "$@: sign-off of $(LEVEL), log in $(BUILD)/signoff/run.log"; \
	$(SIGNOFF) run $(SBT_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	    $(if $(filter signoff-record,$@),--record) > $(BUILD)/signoff/run.log 2>&1; \
	grep -v "^ *pass " $(BUILD)/signoff/run.log | tail -40; \
	tail -1 $(BUILD)/signoff/run.log | grep -q "^SIGNOFF PASS" || failed="sign-off"; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL $$failed"; exit 1; fi; \
	echo "$@: pass, sign-off of $(LEVEL) and every own check"

# Testbench
# tools/sim.mk names the bench's targets in BENCH_TARGETS.
test: $(BENCH_TARGETS)
	@test -n "$(BENCH_TARGETS)" || { echo "test: no testbench target, tools/sim.mk sets BENCH_TARGETS"; exit 1; }

# Pictures of the floorplan, placement and routed layout
# doc/layout.png and doc/floorplan.png are copies of layout.png and floorplan.png below.
PICTURES = $(BUILD)/pictures

pictures: $(PICTURES)/layout.png $(PICTURES)/floorplan.png $(PICTURES)/place.png $(PICTURES)/final.png

# $(1) DEF, $(2) picture, $(3) view (layout or floorplan), $(4) width in pixels.
define picture
mkdir -p $(dir $(2)) && env SBT_LEFS="$(TECH_LEFS) $(MACRO_LEF)" SBT_DEF=$(1) SBT_IMAGE=$(2) \
    SBT_VIEW=$(3) SBT_WIDTH=$(4) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(2).log 2>&1 || \
    { tail -5 $(2).log; exit 1; }
endef

$(PICTURES)/place.png: $(PLACED).def flow/picture.tcl
	@$(call picture,$<,$@,layout,1200)
	@echo "pictures: $@"

$(PICTURES)/final.png: $(RESULTS)/6_final.gds.done flow/picture.tcl
	@$(call picture,$(RESULTS)/6_final.def,$@,layout,1200)
	@echo "pictures: $@"

# Reduce the README picture to 64 colours
$(PICTURES)/layout.png: $(RESULTS)/6_final.gds.done flow/picture.tcl
	@$(call picture,$(RESULTS)/6_final.def,$(PICTURES)/layout_full.png,floorplan,960)
	@convert $(PICTURES)/layout_full.png +dither -colors 64 -strip png8:$@
	@echo "pictures: $@"

$(PICTURES)/floorplan.png: $(RESULTS)/6_final.gds.done scripts/floorplan_picture.py
	@python3 scripts/floorplan_picture.py --def $(RESULTS)/6_final.def --lef $(TECH_LEFS) $(MACRO_LEF) \
	    --output $@ --title "Sampit-SBT $(LEVEL) by unit" --note "Drawn from 6_final.def"

clean:
	rm -rf $(BUILD)/*

FORCE:

# Repair cells of each stage database, by group and by the stage that added them
.PHONY: repair-cells

repair-cells:
	@echo "repair-cells: $(LEVEL), stage databases in $(RESULTS)"
	@out=$$(env SBT_RESULTS=$(RESULTS) $(call pnr_script,scripts/repair_cells.tcl) 2>&1) || \
	    { echo "$$out" | tail -5; echo "repair-cells: FAIL"; exit 1; }; \
	echo "$$out" | sed -n '/^Stage/,$$p'

# Power by group and unit, from sign-off's report of each instance
# POWER_OUT can name the folder of another sign-off run, such as one with --only power.
# A level that names SBT_POWER_COMPARE is set beside that level's run, by default the one
# in its own build folder, and both runs' pin activity is read for the inferred clock
# gates and the load-enable registers.
.PHONY: power-breakdown power-breakdown-bad
POWER_OUT = $(SIGNOFF_OUT)
POWER_BAD = $(BUILD)/checks/power-breakdown-bad
POWER_COMPARE_BUILD = build/$(SBT_POWER_COMPARE)
POWER_COMPARE_OUT = $(POWER_COMPARE_BUILD)/signoff/$(SBT_POWER_COMPARE)
power_compare = --activity --compare $(POWER_COMPARE_OUT) --compare-level $(SBT_POWER_COMPARE) \
    --compare-netlist $(POWER_COMPARE_BUILD)/flow/results/ihp-sg13g2/$(SBT_POWER_COMPARE)/base/6_final.v \
    --compare-config signoff/$(SBT_POWER_COMPARE).toml
power_breakdown = python3 scripts/power_breakdown.py --level $(LEVEL) --out $(1) --netlist $(RESULTS)/6_final.v \
    --liberty $(STD_TYP_LIB) $(MACRO_TYP_LIB) --config $(SBT_SIGNOFF_CONFIG) $(if $(SBT_POWER_COMPARE),$(power_compare))

power-breakdown:
	@$(call power_breakdown,$(POWER_OUT))

# Copies of the report with its first instance line cut short, with no instance
# report, and with sign-off's total 0.01 mW higher must each be refused. With a level to
# compare, so must copies whose activity file is cut to its first half or is missing.
POWER_BAD_CASES = cut missing total $(if $(SBT_POWER_COMPARE),activity_cut activity_missing)

power-breakdown-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/cut/power $(POWER_BAD)/missing $(POWER_BAD)/total/power
	@cp $(POWER_OUT)/report.json $(POWER_BAD)/cut/report.json
	@cp $(POWER_OUT)/report.json $(POWER_BAD)/missing/report.json
	@awk 'NR == 2 { sub(/\t[^\t]*$$/, "") } 1' $(POWER_OUT)/power/instances.tsv > $(POWER_BAD)/cut/power/instances.tsv
	@cp $(POWER_OUT)/power/instances.tsv $(POWER_BAD)/total/power/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["checks"]["power"]["figures"]["power_mw"]["value"] += 0.01; json.dump(report, open(sys.argv[2], "w"))' \
	    $(POWER_OUT)/report.json $(POWER_BAD)/total/report.json
	@for case in $(filter activity_%,$(POWER_BAD_CASES)); do \
	    mkdir -p $(POWER_BAD)/$$case/power $(POWER_BAD)/$$case/activity && \
	    cp $(POWER_OUT)/report.json $(POWER_BAD)/$$case/report.json && \
	    cp $(POWER_OUT)/power/instances.tsv $(POWER_BAD)/$$case/power/instances.tsv || exit 1; \
	done
	@if [ -n "$(SBT_POWER_COMPARE)" ]; then \
	    head -n $$(( $$(wc -l < $(POWER_OUT)/activity/activity.tcl) / 2 )) $(POWER_OUT)/activity/activity.tcl \
	        > $(POWER_BAD)/activity_cut/activity/activity.tcl; fi
	@for case in $(POWER_BAD_CASES); do \
	    echo "$@: the breakdown must refuse the $$case report"; \
	    if $(call power_breakdown,$(POWER_BAD)/$$case) > $(POWER_BAD)/$$case.log 2>&1; then \
	        tail -3 $(POWER_BAD)/$$case.log; echo "$@: FAIL, the breakdown passed the $$case report"; exit 1; fi; \
	    grep "^power-breakdown: FAIL" $(POWER_BAD)/$$case.log; \
	done
	@grep -q "FAIL .*instances.tsv line 2 cannot be read" $(POWER_BAD)/cut.log && \
	    grep -q "FAIL cannot read .*instances.tsv" $(POWER_BAD)/missing.log && \
	    grep -q "FAIL the instances and added macro power sum to .* and sign-off reports" $(POWER_BAD)/total.log || \
	    { echo "$@: FAIL, a report was refused for another reason"; exit 1; }
	@if [ -n "$(SBT_POWER_COMPARE)" ]; then \
	    grep -q "FAIL .*activity.tcl ends after line .* so it is cut short" $(POWER_BAD)/activity_cut.log && \
	    grep -q "FAIL cannot read .*activity.tcl" $(POWER_BAD)/activity_missing.log || \
	    { echo "$@: FAIL, an activity file was refused for another reason"; exit 1; }; fi
	@echo "$@: pass, the breakdown refused each broken report"
