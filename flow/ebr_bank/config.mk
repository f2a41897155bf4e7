ebr_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ebr_build ?= $(ebr_root)/build/ebr_bank

export DESIGN_NAME = ebr_bank
export DESIGN_NICKNAME = ebr_bank
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(ebr_root)/,$(file < $(ebr_build)/rtl.list))
export SDC_FILE = $(ebr_root)/constraints/ebr_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

ifneq ($(PENDING_DEPTH),)
export VERILOG_TOP_PARAMS = PENDING_DEPTH $(PENDING_DEPTH)
endif
