export DESIGN_NAME = uwb_analyzer
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

# SYNTHESIS
RTL_FILES ?= $(PROJECT_ROOT)/rtl/uwb_pkg.sv $(filter-out %/uwb_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
# ABC's delay target is the logic budget of a stage, not the period: 801 ps less clock to QN, setup, uncertainty,
# OCV and wire. Given the full period, ABC kept 20-gate ripple carries in compares and accumulators.
export ABC_CLOCK_PERIOD_IN_PS = 560

# The platform's speed script (&nf after &syn2 and &dch) turned the prefix adders into ripple chains of MAJx2
# cells; the script chosen by ABC_AREA maps with 'map', which keeps the shortest carry. At synthesis, with
# ideal wires, 480 endpoints were within 60 ps of the period (worst -188 ps) before, none after, for 1.4%
# more area (runs/synth-abc.rst).
export ABC_AREA = 1

# Slow corner for mapping; the stock adder map and ABC's own pass inside synth give slow 20-bit adders
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Each macro keeps its own input registers beside its pins. Flattened, the banks' equal address and data
# registers merge into one set that drives every bank across the die.
# The names are the ones the SystemVerilog frontend gives each wrapper instance.
SRAM_WRAPPERS = $(foreach bank,0 1 2 3 4 5 6 7,sram_256x64$$uwb_analyzer.u_capture_buffer.u_bank$(bank)) \
  $(foreach bank,0 1 2 3,sram_256x64$$uwb_analyzer.u_cir_buffer.u_bank$(bank)) \
  $(foreach bank,0 1 2 3,sram_256x32$$uwb_analyzer.u_burst_demodulator.u_soft_buffer.g_bank[$(bank)].u_bank)
export SYNTH_KEEP_MODULES = $(SRAM_WRAPPERS)
export SYNTH_HIER_SEPARATOR = /
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export POST_SYNTH_TCL = $(FLOW_DIR)/post_synth.tcl

# LVT first, so flops, clock buffers, ties and hold buffers are LVT
export ASAP7_USE_VT = LVT SLVT

# MACROS
MACRO_NAMES = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# floorplan.py writes the die, core and row halos (floorplan.mk), the macro placement, keep-outs and pin sides
# from the synthesized netlist
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/keepouts.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# report_checks from a port never ends where scan_mode selects the clock ahead of a reference pin
export SKIP_REPORT_METRICS = 1
