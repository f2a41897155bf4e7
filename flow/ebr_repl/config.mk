ebr_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ebr_build ?= $(ebr_root)/build/ebr_repl

export DESIGN_NAME = ebr_repl
export DESIGN_NICKNAME = ebr_repl
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(ebr_root)/,$(file < $(ebr_build)/rtl.list))
export SDC_FILE = $(ebr_root)/constraints/ebr_repl.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

