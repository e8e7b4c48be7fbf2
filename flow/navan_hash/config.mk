# navan_hash synthesis in ORFS, with the eight tiles as hard macros

export NAVAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = navan_hash
export DESIGN_NICKNAME = navan_hash
export PLATFORM = asap7

# Sources as listed for sign-off; the tile's own RTL is replaced by its views
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(NAVAN_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(NAVAN_ROOT)/designs/navan_hash.json))
export SDC_FILE = $(NAVAN_ROOT)/constraints/navan_hash_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Mapping at the slow corner
export CORNER = WC

# LVT first, as in the tile, so flops and clock buffers are LVT. The top's
# paths are mostly wire, and SLVT is left out.
export ASAP7_USE_VT = LVT RVT

# Tile abstract and slow-corner timing view
HASH_TILE_VIEWS ?= $(NAVAN_ROOT)/build/hash_tile/views
export ADDITIONAL_LEFS = $(HASH_TILE_VIEWS)/hash_tile.lef
export ADDITIONAL_LIBS = $(HASH_TILE_VIEWS)/hash_tile_SS_derated.lib

# Flat netlist. Registers keep their RTL names, which the scan swap, the
# floorplan regions and the SDC rely on.
export SYNTH_HIERARCHICAL = 0
