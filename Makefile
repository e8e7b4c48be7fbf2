# navan-hash build: ORFS synthesis, then our own OpenROAD stages

# A stage is redone when the content of its inputs changes, whatever their
# dates. Its stamp under build/LEVEL/stamps/ holds a hash of those inputs and
# is rewritten only when the hash changes. Each level adds its rules in
# flow/LEVEL/rules.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS := 8

STAMP := $(PYTHON) flow/common/stamp.py
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
TOOLS := $(shell openroad -version 2>&1 | head -1) $(shell yosys -V 2>&1 | head -1)
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))

# ORFS runs in its own folder with a clean make environment. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Filled in by the levels
LEVELS :=
CI_CLEAN :=
CI_FLOW :=
CI_CHECKS :=

.DEFAULT_GOAL := all
.PHONY: all ci FORCE
FORCE:

design_files = $(shell $(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))

# $(call stage,LEVEL,STAGE,INPUT,SCRIPT,OTHER_FILES)
# One OpenROAD session that reads INPUT and writes build/LEVEL/STAGE.odb
define stage
build/$(1)/stamps/$(2): FORCE
	@$$(STAMP) $$@ --files $(4) $(5) $$(COMMON_TCL) --setting "threads=$$(THREADS)" --setting "tools=$$(TOOLS)"

build/$(1)/$(2).odb: $(3) build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL_BUILD=build/$(1) $$(OPENROAD) -log build/$(1)/logs/$(2).log $(4) > /dev/null \
		|| { grep -E "ERROR|Error" build/$(1)/logs/$(2).log | tail -5; exit 1; }
endef

include $(sort $(wildcard flow/*/rules.mk))
include flow/common/signoff.mk

all: $(LEVELS)

# The README's test command. The two levels' function checks and the tile's
# flow run side by side, each into its own log, and the logs are printed in
# that order once all three have ended. The flow runs from a clean build
# folder, and every step runs even after another failed, so that one run
# shows all. The top is synthesized and placed on the provisional tile
# views, because the real ones take the tile's whole flow.
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_LOGS := build/ci

ci:
	mkdir -p $(CI_LOGS)
	status=0; \
	( cd model && $(PYTHON) -m unittest -v test_model ) > $(CI_LOGS)/model.log 2>&1 || status=1; \
	signoff run signoff/navan_hash.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/navan_hash.ci \
		> $(CI_LOGS)/navan_hash.log 2>&1 & top=$$!; \
	signoff run signoff/hash_tile.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/hash_tile.ci \
		> $(CI_LOGS)/hash_tile.log 2>&1 & tile=$$!; \
	{ flow=0; \
	  $(MAKE) $(addprefix clean-,$(CI_CLEAN)) && $(MAKE) $(CI_FLOW) || flow=1; \
	  $(MAKE) -k $(CI_CHECKS) HASH_TILE_VIEWS=build/navan_hash/provisional || flow=1; \
	  exit $$flow; } > $(CI_LOGS)/flow.log 2>&1 & flow=$$!; \
	wait $$top || status=1; \
	wait $$tile || status=1; \
	wait $$flow || status=1; \
	cat $(CI_LOGS)/model.log $(CI_LOGS)/navan_hash.log $(CI_LOGS)/hash_tile.log $(CI_LOGS)/flow.log; \
	exit $$status
