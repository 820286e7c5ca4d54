# Tool commands for the Makefile

THREADS = 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
STD_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# RTL files listed in a design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Synthesis with gatesyn
# $(1) top, $(2) output folder, $(3) parameters, $(4) sources, $(5) kit folder.
# Every macro view of the kit copy is read, so a withdrawn macro is an unknown module.
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)
# A level with inferred clock gates frees its gate cell.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold $(filter-out $(SBT_CLOCK_GATE_CELL),sg13g2_slgcp_1) sg13g2_dfrbp_* sg13g2_sdf* \
    sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
define synthesize
mkdir -p $(2) && env SBT_TOP='$(1)' SBT_NETLIST=$(2)/$(1).v SBT_REPORT_DIR=$(2)/reports \
    SBT_STAGES=$(2)/stages SBT_THREADS=$(THREADS) SBT_PARAMETERS='$(3)' SBT_RTL='$(4)' \
    SBT_SDC=constraints/sbt.sdc SBT_DONT_USE='$(SYNTH_DONT_USE)' \
    SBT_LIBERTY="$(STD_SLOW_LIB) $$(echo $(5)/lib/*_slow_1p08V_125C.lib)" \
    SBT_LEF="$(TECH_LEFS) $$(echo $(5)/lef/*.lef)" \
    SBT_SYNTH_SDC='$(SBT_SYNTH_SDC)' SBT_CLOCK_GATE_CELL='$(SBT_CLOCK_GATE_CELL)' \
    SBT_CLOCK_GATE_BITS='$(SBT_CLOCK_GATE_BITS)' SBT_CLOCK_GATE_EXCEPT='$(SBT_CLOCK_GATE_EXCEPT)' \
    gatesyn tools/synth.tcl > $(2)/synth.log 2>&1
endef

# Place and route with laypnr, through OpenROAD-flow-scripts
PNR = /usr/local/bin/laypnr
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -1)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    OPENROAD_EXE=$(PNR) SBT_LEVEL=$(LEVEL) SBT_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS)

# Clock tree options
# CTS_ARGS replaces the flow's own options, so it repeats the cluster size of
# flow/route.mk and the level's buffer distance. laypnr's tree builder spends skew on
# timing unless -max_skew bounds it, and 0.45 ns leaves 0.15 ns of the 0.6 ns skew limit
# to routing.
route_setting = $(lastword $(shell sed -n 's/^export $(1) = //p' flow/route.mk flow/$(LEVEL).mk))
CTS_MAX_SKEW = 0.45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $(call route_setting,CTS_CLUSTER_SIZE) \
    -distance_between_buffers $(call route_setting,CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)

pnr_script = $(PNR) -threads $(THREADS) -exit $(1)

# Open tools
OPENROAD = openroad -no_splash -threads $(THREADS) -exit
SIGNOFF = signoff

# Equivalence with eqcheck
# $(1) working folder, real and outside any link, holding in/placed.v and in/stages;
# $(2) macro Liberty, $(3) RTL sources, $(4) top parameter.
# The scan outputs are taken off both sides and scan_en is held low, so the check is
# on the functional mode. Several clocks need the control rule off, which leaves
# glitches and crossings to the crossing check. Inferred clock gates are proved as the
# enables they replace, with the hints that synthesis wrote beside its stages.
EQUIVALENCE_VERSION = $(shell eqcheck --version 2>/dev/null | head -1)
define equivalence
cd $(1) && gatesyn ref --top sbt_top -G $(4) --threads $(THREADS) --remove-port scan_out \
    --lib $(STD_SLOW_LIB) --lib $(2) --findings in/ref.found -o in/ref.v $(3) > ref.log 2>&1 && \
if grep -qE '^(x|undriven|full_case|parallel_case)' in/ref.found; then golden_x=dont_care; else golden_x=free; fi && \
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/placed.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: 'sbt_top'" \
    "verilog_design2_top: 'sbt_top'" \
    "liberty_files: ['$(STD_SLOW_LIB)', '$(2)']" \
    "mode: replace" \
    "golden_x: $$golden_x" \
    "coarse_cells: true" \
    "clock: ['clk', 'pclk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    $(if $(SBT_CLOCK_GATE_CELL),"clock_gates: as_enables") \
    "threads: $(THREADS)" \
    "budget_wall_s: 3600" > job.yaml && \
eqcheck --config job.yaml > equivalence.log 2>&1
endef
