# Tools, libraries and commands of the flow

PDK_ROOT ?= /opt/pdk
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4

# programs
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

# slow-corner views for synthesis
STD_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
# the single-port configuration's delay-line SRAM
SRAM_MACRO_SP := RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LIB_SLOW_SP := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO_SP)_slow_1p08V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

# the router's own commands, under the names that the layout scripts call
LAYOUT_HOOKS := tools/layout_hooks.tcl

# helper that the constraints source for port budgets
SDC_HELPER_DIR := /opt/signoff

# Synthesis of one level. Arguments: level, file list, SDC, output folder, black boxes, extra Liberty.
SYNTH_RUN = $(SYNTH) --run-record $(4)/synth.record tools/synth.tcl \
	top=$(1) files=$(2) sdc=$(3) out=$(4) boxes="$(5)" \
	libs="$(STD_LIB_SLOW) $(SRAM_LIB_SLOW) $(6)" lef=$(TECH_LEF) \
	sdc_dir=$(SDC_HELPER_DIR) threads=$(THREADS)

# Reference of one level for the equivalence check. Arguments: level, file list, output file, black boxes.
EQUIV_REF = $(SYNTH) ref --top $(1) -f $(2) $(foreach box,$(4),--blackbox $(box)) \
	--lib $(STD_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --threads $(THREADS) \
	--findings $(3).findings -o $(3)

# Equivalence job, run inside its own folder. Argument: job file.
EQUIV_RUN = $(EQUIV) --config $(1)

# A synthesized netlist as JSON, hierarchy kept, for the reset-crossing check.
# Arguments: top module, output file, Liberty files, netlists.
NETLIST_JSON = $(SYNTH) json --top $(1) $(foreach lib,$(3),--lib $(lib)) --threads $(THREADS) -o $(2) $(4)

# Gate-level simulation with the cells' timing off. Argument: top module; the file list follows.
SIM_NETLIST = $(SIM) sim -nospecify --threads $(THREADS) --top $(1) -f

# Sign-off
SIGNOFF_RUN = $(SIGNOFF) run
SIGNOFF_VALIDATE = $(SIGNOFF) validate

# Equivalence job from its template. Arguments: level, job file to write.
EQUIV_JOB = sed -e 's|@STD_LIB@|$(STD_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	-e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$(1).yaml > $(2)

# RTL bench with the kit's cell and SRAM models, compiled and run at once; the
# file list, the bench and the plusargs of one run follow.
SIM_CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO).v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_SRAM_MODELS_SP := $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_MACRO_SP).v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS)
SIM_MODELS_SP := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS_SP)
SIM_BENCH_PREFIX = $(SIM) sim $(SIM_MODELS) --top ics_tb --threads $(THREADS) -f
SIM_BENCH_PREFIX_SP = $(SIM) sim $(SIM_MODELS_SP) --top ics_tb --threads $(THREADS) -f

# Workload activity of a netlist, as SAIF; the SAIF file, the scope, a start
# in ps or nothing, the file list and the run's plusargs follow.
SIM_ACTIVITY = SIM=$(SIM) SIM_THREADS=$(THREADS) tools/sim_activity.sh
