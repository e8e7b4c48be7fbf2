# make signoff: the signoff command on the tile and then the top, and our own
# checks of the targets that it does not measure. Every step runs even after
# another failed, and the target fails if any did.

SIGNOFF_TILE := build/signoff/hash_tile
SIGNOFF_TOP := build/signoff/navan_hash
OWN := build/own_checks
OWN_THREADS := 4
OWN_OPENROAD := openroad -no_init -no_splash -threads $(OWN_THREADS) -exit
OWN_CHECKS := utilization slvt_share hold_buffers phase_separation chains flat_timing scan_shift_sim shift_ir four_state

# Inputs of our own checks. By default they are the layouts, netlists and
# parasitics that the signoff runs judged. With OWN_INPUTS=placed they are
# each level's database of stage TILE_STAGE or TOP_STAGE, with netlists,
# estimated parasitics and a database under the same net names written by
# scripts/placed_views.tcl, and the chain map and IR maps stay in the build
# folder.
OWN_INPUTS ?= final
OWN_OUT := $(OWN)/$(OWN_INPUTS)
TILE_FLOORPLAN := build/hash_tile/2_floorplan.odb
TOP_FLOORPLAN := build/navan_hash/2_floorplan.odb
TILE_STAGE ?= 4_place
TOP_STAGE ?= 4_place

ifeq ($(OWN_INPUTS),placed)
TILE_LAYOUT := build/hash_tile/$(TILE_STAGE).odb
TOP_LAYOUT := build/navan_hash/$(TOP_STAGE).odb
OWN_TILE_VIEWS := $(OWN_OUT)/hash_tile_$(TILE_STAGE)
OWN_TOP_VIEWS := $(OWN_OUT)/navan_hash_$(TOP_STAGE)
TILE_NETLIST := $(OWN_TILE_VIEWS).v
TOP_NETLIST := $(OWN_TOP_VIEWS).v
TILE_SPEF = $(OWN_TILE_VIEWS)_$(1).spef
TOP_SPEF = $(OWN_TOP_VIEWS)_$(1).spef
TILE_SPEF_TYPICAL := $(OWN_TILE_VIEWS)_slow.spef
TOP_SPEF_TYPICAL := $(OWN_TOP_VIEWS)_slow.spef
OWN_VIEWS := $(TILE_NETLIST) $(TOP_NETLIST)
TILE_IR_LAYOUT := $(OWN_TILE_VIEWS).odb
TOP_IR_LAYOUT := $(OWN_TOP_VIEWS).odb
FUNCTIONAL_IR :=
CHAIN_MAP := $(OWN_OUT)/handoff/scan_chain_map.txt
IR_MAPS := $(OWN_OUT)/handoff/ir
else
TILE_LAYOUT := $(SIGNOFF_TILE)/layout/final.odb
TOP_LAYOUT := $(SIGNOFF_TOP)/layout/final.odb
TILE_NETLIST := $(SIGNOFF_TILE)/layout/final.v
TOP_NETLIST := $(SIGNOFF_TOP)/layout/final.v
TILE_SPEF = $(SIGNOFF_TILE)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef
TOP_SPEF = $(SIGNOFF_TOP)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef
TILE_SPEF_TYPICAL := $(SIGNOFF_TILE)/parasitics/TT.spef
TOP_SPEF_TYPICAL := $(SIGNOFF_TOP)/parasitics/TT.spef
OWN_VIEWS :=
TILE_IR_LAYOUT := $(TILE_LAYOUT)
TOP_IR_LAYOUT := $(TOP_LAYOUT)
FUNCTIONAL_IR := --functional hash_tile=$(SIGNOFF_TILE)/ir --functional navan_hash=$(SIGNOFF_TOP)/ir
CHAIN_MAP := runs/scan_chain_map.txt
IR_MAPS := doc/ir
endif

FLAT_INPUTS = --top $(TOP_NETLIST) --tile $(TILE_NETLIST) \
	--top-spef slow=$(call TOP_SPEF,slow) --top-spef fast=$(call TOP_SPEF,fast) \
	--tile-spef slow=$(call TILE_SPEF,slow) --tile-spef fast=$(call TILE_SPEF,fast)
SHIFT_SAIF := $(OWN_OUT)/scan_shift_sim/shift.saif

.PHONY: signoff own-checks test-own-checks $(addprefix check-,$(OWN_CHECKS)) $(addprefix test-check-,$(OWN_CHECKS))

# A release run judges the release bars, with nothing left open. Give
# SIGNOFF_RELEASE= to see every check while something is still pending.
SIGNOFF_RELEASE ?= --release

signoff: $(LEVELS)
	status=0; \
	signoff run signoff/hash_tile.toml $(SIGNOFF_RELEASE) -j $(OWN_THREADS) --out $(SIGNOFF_TILE) || status=1; \
	signoff run signoff/navan_hash.toml $(SIGNOFF_RELEASE) -j $(OWN_THREADS) --out $(SIGNOFF_TOP) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# One after the other, because shift_ir reads the scan shift simulation's activity
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory check-$$check || { status=1; echo "$$check: failed"; }; \
	done; \
	exit $$status

# Placed views. Each database is named by its full path, so that make reads
# it as it stands and never rebuilds it from here.
define placed_views
$(1).v $(1).odb $(1)_slow.spef $(1)_fast.spef &: $(CURDIR)/$(2) scripts/placed_views.tcl
	@mkdir -p $(OWN_OUT)
	VIEWS_ODB=$(2) VIEWS_OUT=$(1) HASH_TILE_VIEWS=$$(HASH_TILE_VIEWS) \
		$$(OWN_OPENROAD) -log $(1)_views.log scripts/placed_views.tcl > /dev/null
endef

ifeq ($(OWN_INPUTS),placed)
$(eval $(call placed_views,$(OWN_TILE_VIEWS),$(TILE_LAYOUT)))
$(eval $(call placed_views,$(OWN_TOP_VIEWS),$(TOP_LAYOUT)))
endif

# Checks
check-utilization:
	$(OPENROAD_PYTHON) scripts/check_utilization.py --tile-floorplan $(TILE_FLOORPLAN) --tile-final $(TILE_LAYOUT) \
		--top-floorplan $(TOP_FLOORPLAN) --top-final $(TOP_LAYOUT) 2>&1 | grep -v "^\[INFO\|^\[WARNING ORD-0039"

check-slvt_share:
	$(OPENROAD_PYTHON) scripts/check_slvt_share.py hash_tile=$(TILE_LAYOUT) navan_hash=$(TOP_LAYOUT) \
		2>&1 | grep -v "^\[INFO\|^\[WARNING ORD-0039"

check-hold_buffers:
	$(OPENROAD_PYTHON) scripts/check_hold_buffers.py hash_tile=$(TILE_LAYOUT) navan_hash=$(TOP_LAYOUT) \
		2>&1 | grep -v "^\[INFO\|^\[WARNING ORD-0039"

check-phase_separation: $(OWN_VIEWS)
	$(PYTHON) scripts/check_phase_separation.py $(FLAT_INPUTS) --out $(OWN_OUT)/phase_separation --threads $(OWN_THREADS)

check-chains: $(OWN_VIEWS)
	$(PYTHON) scripts/check_chains.py --top $(TOP_NETLIST) --tile $(TILE_NETLIST) --map $(CHAIN_MAP)

check-flat_timing: $(OWN_VIEWS)
	$(PYTHON) scripts/check_flat_timing.py $(FLAT_INPUTS) --out $(OWN_OUT)/flat_timing --threads $(OWN_THREADS)

check-scan_shift_sim: $(OWN_VIEWS)
	$(PYTHON) scripts/check_scan_shift_sim.py --top $(TOP_NETLIST) --tile $(TILE_NETLIST) --out $(OWN_OUT)/scan_shift_sim \
		--saif $(SHIFT_SAIF) --threads $(OWN_THREADS)

check-shift_ir: $(OWN_VIEWS)
	$(PYTHON) scripts/check_shift_ir.py --top-odb $(TOP_IR_LAYOUT) --tile-odb $(TILE_IR_LAYOUT) \
		--top-spef $(TOP_SPEF_TYPICAL) --tile-spef $(TILE_SPEF_TYPICAL) --saif $(SHIFT_SAIF) \
		$(FUNCTIONAL_IR) --maps $(IR_MAPS) --out $(OWN_OUT)/shift_ir --threads $(OWN_THREADS)

check-four_state:
	scripts/four_state.sh rtl $(OWN_OUT)/four_state

# Each check must fail on its case in tests/cases, for the reason planted there
test-own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory test-check-$$check || { status=1; echo "test of $$check: failed"; }; \
	done; \
	exit $$status

OWN_TESTS := $(OWN)/tests

test-check-utilization:
	@mkdir -p $(OWN_TESTS)
	! $(OPENROAD_PYTHON) scripts/check_utilization.py --tile-floorplan tests/cases/utilization_overfull.def \
		--tile-final tests/cases/utilization_overfull.def > $(OWN_TESTS)/utilization.txt 2>&1
	grep -q "miss: hash_tile starts at 67.00%" $(OWN_TESTS)/utilization.txt
	grep -q "^UTILIZATION FAIL" $(OWN_TESTS)/utilization.txt
	@echo "check_utilization.py fails on tests/cases as it should"

test-check-slvt_share:
	@mkdir -p $(OWN_TESTS)
	! $(OPENROAD_PYTHON) scripts/check_slvt_share.py hash_tile=tests/cases/slvt_share_heavy.def \
		> $(OWN_TESTS)/slvt_share.txt 2>&1
	grep -q "miss: hash_tile has 50.0% SLVT cells" $(OWN_TESTS)/slvt_share.txt
	grep -q "^SLVT_SHARE FAIL" $(OWN_TESTS)/slvt_share.txt
	@echo "check_slvt_share.py fails on tests/cases as it should"

test-check-hold_buffers:
	@mkdir -p $(OWN_TESTS)
	! $(OPENROAD_PYTHON) scripts/check_hold_buffers.py hash_tile=tests/cases/hold_buffers_padded.def \
		> $(OWN_TESTS)/hold_buffers.txt 2>&1
	grep -q "hash_tile: 3 hold buffers" $(OWN_TESTS)/hold_buffers.txt
	grep -q "miss: hash_tile has 23.08% of its cell area in hold buffers" $(OWN_TESTS)/hold_buffers.txt
	grep -q "^HOLD_BUFFERS FAIL" $(OWN_TESTS)/hold_buffers.txt
	@echo "check_hold_buffers.py fails on tests/cases as it should"

test-check-phase_separation:
	@mkdir -p $(OWN_TESTS)
	! $(PYTHON) scripts/check_phase_separation.py --top tests/cases/phase_separation_late_phase1.v \
		--tile tests/cases/phase_separation_late_phase1.v --no-parasitics --out $(OWN_TESTS)/phase_separation \
		> $(OWN_TESTS)/phase_separation.txt 2>&1
	grep -q "slow: phase 1 to 2: 1\.[0-9]* ns" $(OWN_TESTS)/phase_separation.txt
	grep -q "^PHASE_SEPARATION FAIL: closest phases 1 to 2" $(OWN_TESTS)/phase_separation.txt
	@echo "check_phase_separation.py fails on tests/cases as it should"

test-check-chains:
	@mkdir -p $(OWN_TESTS)
	! $(PYTHON) scripts/check_chains.py --top tests/cases/chains_faults.v --tile tests/cases/chains_faults.v \
		> $(OWN_TESTS)/chains.txt 2>&1
	grep -q "chain 5 has no lockup latch at the junction" $(OWN_TESTS)/chains.txt
	grep -q "chain 11 crosses from phase 1 to 3" $(OWN_TESTS)/chains.txt
	grep -q "lockup latch u_lockup_17 is on phase 1, not on the launching phase 2" $(OWN_TESTS)/chains.txt
	grep -q "u_reset_ctrl.rst_n.* is on no chain" $(OWN_TESTS)/chains.txt
	grep -q "lengths 2 to 3 differ" $(OWN_TESTS)/chains.txt
	grep -q "chain 23 has two drivers on net scan_out\[23\] (output23/Y and place23/Y)" $(OWN_TESTS)/chains.txt
	grep -q "^CHAINS FAIL: 6 misses" $(OWN_TESTS)/chains.txt
	@echo "check_chains.py fails on tests/cases as it should"

test-check-flat_timing:
	@mkdir -p $(OWN_TESTS)
	! $(PYTHON) scripts/check_flat_timing.py --top tests/cases/flat_timing_late_clock.v \
		--tile tests/cases/flat_timing_late_clock.v --mode shift=tests/cases/flat_timing_late_clock.sdc \
		--no-parasitics --out $(OWN_TESTS)/flat_timing > $(OWN_TESTS)/flat_timing.txt 2>&1
	grep -q "shift slow hold: worst -.* 8 failing endpoints" $(OWN_TESTS)/flat_timing.txt
	grep -q "shift slow setup: worst [0-9]" $(OWN_TESTS)/flat_timing.txt
	grep -q "^FLAT_TIMING FAIL" $(OWN_TESTS)/flat_timing.txt
	! $(PYTHON) scripts/spef_stitch.py --top tests/cases/spef_stitch_top.spef --tile tests/cases/spef_stitch_tile.spef \
		--out $(OWN_TESTS)/spef_stitch.spef > $(OWN_TESTS)/spef_stitch.txt 2>&1
	grep -q "^SPEF_STITCH FAIL: no net of .* reaches port phv_data\[7\]" $(OWN_TESTS)/spef_stitch.txt
	@echo "check_flat_timing.py and spef_stitch.py fail on tests/cases as they should"

test-check-scan_shift_sim:
	@mkdir -p $(OWN_TESTS)
	! $(PYTHON) scripts/check_scan_shift_sim.py --top tests/cases/scan_shift_sim_missing_lockup.v \
		--tile tests/cases/scan_shift_sim_missing_lockup.v --out $(OWN_TESTS)/scan_shift_sim \
		--threads $(OWN_THREADS) > $(OWN_TESTS)/scan_shift_sim.txt 2>&1
	grep -q "chain 5: [1-9][0-9]* of 64 bits wrong" $(OWN_TESTS)/scan_shift_sim.txt
	grep -q "^SCAN_SHIFT_SIM FAIL: 1 of 48 chains" $(OWN_TESTS)/scan_shift_sim.txt
	@echo "check_scan_shift_sim.py fails on tests/cases as it should"

# A grid fed from one bump a rail, on the levels and activity of check-shift_ir.
# It needs the activity that check-scan_shift_sim writes for the same OWN_INPUTS.
test-check-shift_ir: $(OWN_VIEWS)
	@mkdir -p $(OWN_TESTS)
	! $(PYTHON) scripts/check_shift_ir.py --top-odb $(TOP_IR_LAYOUT) --tile-odb $(TILE_IR_LAYOUT) \
		--top-spef $(TOP_SPEF_TYPICAL) --tile-spef $(TILE_SPEF_TYPICAL) --saif $(SHIFT_SAIF) \
		--sources tests/cases/shift_ir_one_bump.toml --out $(OWN_TESTS)/shift_ir --threads $(OWN_THREADS) \
		> $(OWN_TESTS)/shift_ir.txt 2>&1
	grep -q "sources: 1 VDD and 1 VSS feed points" $(OWN_TESTS)/shift_ir.txt
	grep -q "^SHIFT_IR FAIL: VDD" $(OWN_TESTS)/shift_ir.txt
	@echo "check_shift_ir.py fails on tests/cases as it should"

test-check-four_state:
	rm -rf $(OWN_TESTS)/four_state
	mkdir -p $(OWN_TESTS)/four_state
	cp -r rtl $(OWN_TESTS)/four_state/rtl
	patch -s -d $(OWN_TESTS)/four_state/rtl -p1 < tests/cases/four_state_lost_reset.patch
	! scripts/four_state.sh $(OWN_TESTS)/four_state/rtl $(OWN_TESTS)/four_state/out > $(OWN_TESTS)/four_state.txt 2>&1
	grep -q "unknown control output.*result_valid=x" $(OWN_TESTS)/four_state.txt
	grep -q "^FOUR-STATE FAIL" $(OWN_TESTS)/four_state.txt
	@echo "four_state.sh fails on tests/cases as it should"
