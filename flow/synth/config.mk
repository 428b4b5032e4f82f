# ----------------------------------------------------------------------
# config.mk
# ORFS synthesis settings for nuc_engine
# ----------------------------------------------------------------------

ifndef NUC_ROOT
  NUC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
NUC_DESIGN_JSON ?= $(NUC_ROOT)/design.json

# ----------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------

export DESIGN_NAME     = nuc_engine
export DESIGN_NICKNAME = nuc_engine
export PLATFORM        = asap7
export PLATFORM_DIR    = $(NUC_ROOT)/build/platform/asap7

export VERILOG_FILES        := $(shell python3 $(NUC_ROOT)/flow/synth/rtl_files.py $(NUC_ROOT) files $(NUC_DESIGN_JSON))
export VERILOG_INCLUDE_DIRS := $(shell python3 $(NUC_ROOT)/flow/synth/rtl_files.py $(NUC_ROOT) inc $(NUC_DESIGN_JSON))
export VERILOG_DEFINES      := $(shell python3 $(NUC_ROOT)/flow/synth/rtl_files.py $(NUC_ROOT) defines $(NUC_DESIGN_JSON))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no synthesis sources from $(NUC_DESIGN_JSON))
endif

export SDC_FILE = $(NUC_ROOT)/constraints/nuc_engine.sdc

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

NUC_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_2048x39

export ADDITIONAL_LEFS = $(foreach macro,$(NUC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NUC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Cells are mapped at the slow corner, LVT first so that flops and clock
# buffers are LVT. DONT_USE_CELLS is given on make's command line,
# because the platform overwrites any value set here.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA               = 0

# The src attributes are dropped from the netlist, because slang writes
# their file names relative to the working folder of the run.
export SYNTH_REPEATABLE_BUILD = 1

# Pass-through connections stay assign statements, and synth.sh turns
# them into buffers in a fixed order (insert_buffers.py)
export SYNTH_INSBUF = 0

# The stock full- and half-adder map gives slow ripple chains at this
# period. Without it, adders become carry-lookahead networks, and skipping
# Yosys's generic ABC pass keeps that structure for the timing-driven
# mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Every RTL register stays a register of its own name, so that the rtl
# check can pair them (keep_registers.tcl)
export SYNTH_CANONICALIZE_TCL = $(NUC_ROOT)/flow/synth/keep_registers.tcl
