# navan_hash: ORFS synthesis with the tiles as hard macros, then our own stages

TOP := build/navan_hash
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/navan_hash/base
TOP_RTL := $(call design_files,designs/navan_hash.json)
TOP_SDC := constraints/navan_hash_common.sdc constraints/navan_hash_func.sdc \
	constraints/navan_hash_shift.sdc constraints/navan_hash_capture.sdc
TOP_SETTINGS := flow/navan_hash/settings.tcl
TOP_VIEWS := $(TOP)/views
TOP_TIMING_VIEWS := $(foreach corner,SS TT FF,$(TOP_VIEWS)/navan_hash_$(corner).lib $(TOP_VIEWS)/navan_hash_$(corner)_early.lib)
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,navan_hash.lef navan_hash.v navan_hash.gds navan_hash.spef \
	navan_hash_func.sdc navan_hash_shift.sdc navan_hash_capture.sdc) $(TOP_TIMING_VIEWS)

# Twelve threads at this level
TOP_THREADS := 12
TOP_OPENROAD := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Tile views, as the tile's own rules write them, so that a clean build
# runs the tile first. HASH_TILE_VIEWS=$(TOP)/provisional gives views of
# the planned tile instead, for work on the top ahead of the tile.
HASH_TILE_VIEWS ?= $(TILE_VIEWS)
# The flow, sign-off and the top's own views read the tile's derated and
# early views.
TOP_TILE_TIMING := $(foreach corner,SS TT FF,$(addprefix $(HASH_TILE_VIEWS)/hash_tile_$(corner),_derated.lib _early.lib))
TOP_TILE := $(HASH_TILE_VIEWS)/hash_tile.lef $(TOP_TILE_TIMING)

# The tile's chains, as its scan stage stitched them
HASH_TILE_CHAINS ?= $(TILE)/reports/chains.tsv
$(TILE)/reports/chains.tsv: $(TILE)/4_2_scan_chains.odb ;

LEVELS += navan_hash
CI_CHECKS += navan_hash-early-synth navan_hash-check test-check-floorplan-top

.PHONY: navan_hash navan_hash-synth navan_hash-floorplan navan_hash-pdn navan_hash-place navan_hash-cts
.PHONY: navan_hash-route navan_hash-final navan_hash-views navan_hash-signoff
.PHONY: navan_hash-early navan_hash-early-synth navan_hash-check test-check-floorplan-top navan_hash-bumps clean-navan_hash
navan_hash: navan_hash-final navan_hash-views
navan_hash-synth: $(TOP)/1_synth.odb
navan_hash-floorplan: $(TOP)/2_floorplan.odb
navan_hash-pdn: $(TOP)/3_pdn.odb
navan_hash-place: $(TOP)/4_place.odb $(TOP)/reports/4_place.png
navan_hash-cts: $(TOP)/5_2_test_hold.odb
navan_hash-route: $(TOP)/5_4_route.odb
navan_hash-final: $(TOP)/6_final.gds $(TOP)/reports/6_report.txt runs/navan_hash_place.png \
	runs/navan_hash_route.png runs/navan_hash_congestion.png doc/chain_map.rst
navan_hash-views: $(TOP_VIEW_FILES)

# The whole sign-off run
navan_hash-signoff: navan_hash-final $(TOP_TILE_TIMING)
	signoff run signoff/navan_hash.toml -j $(TOP_THREADS) --out build/signoff/navan_hash

# Provisional tile views at the planned size, from the package's WAYS. They
# have no paths inside, so the derated and early views are the same files.
PROVISIONAL_TIMING := $(foreach corner,SS TT FF,$(addprefix $(TOP)/provisional/hash_tile_$(corner),.lib _derated.lib _early.lib))
$(TOP)/provisional/hash_tile.lef $(PROVISIONAL_TIMING) &: flow/navan_hash/provisional_tile.py rtl/navan_pkg.sv
	$(PYTHON) flow/navan_hash/provisional_tile.py --package rtl/navan_pkg.sv --out $(TOP)/provisional
	for corner in SS TT FF; do \
		cp $(TOP)/provisional/hash_tile_$$corner.lib $(TOP)/provisional/hash_tile_$${corner}_derated.lib; \
		cp $(TOP)/provisional/hash_tile_$$corner.lib $(TOP)/provisional/hash_tile_$${corner}_early.lib; \
	done

# Synthesis
$(TOP)/stamps/1_synth: FORCE $(TOP_TILE)
	@$(STAMP) $@ --files designs/navan_hash.json $(TOP_RTL) flow/navan_hash/config.mk constraints/navan_hash_common.sdc \
		constraints/navan_hash_func.sdc $(TOP_TILE) flow/common/count_cells.tcl \
		--setting "DONT_USE_CELLS=$(DONT_USE)" --setting "threads=$(TOP_THREADS)" --setting "tools=$(TOOLS)"

$(TOP)/1_synth.odb: $(TOP)/stamps/1_synth
	rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(ORFS) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(CURDIR)/flow/navan_hash/config.mk WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
		HASH_TILE_VIEWS=$(abspath $(HASH_TILE_VIEWS)) DONT_USE_CELLS="$(DONT_USE)" synth > $(TOP)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@
	LEVEL_BUILD=$(TOP) $(TOP_OPENROAD) -log $(TOP)/logs/1_synth_count.log flow/common/count_cells.tcl > /dev/null
	cat $(TOP)/reports/1_synth_cells.txt

# $(call top_stage,STAGE,INPUT,SCRIPT,OTHER_FILES), as the common stage but
# with this level's threads and tile views
define top_stage
$(TOP)/stamps/$(1): FORCE $(3) $(4)
	@$$(STAMP) $$@ --files $(3) $(4) $$(COMMON_TCL) --setting "views=$$(HASH_TILE_VIEWS)" \
		--setting "threads=$$(TOP_THREADS)" --setting "tools=$$(TOOLS)"

$(TOP)/$(1).odb: $(2) $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	LEVEL_BUILD=$(TOP) HASH_TILE_VIEWS=$$(HASH_TILE_VIEWS) HASH_TILE_CHAINS=$$(HASH_TILE_CHAINS) $$(TOP_OPENROAD) -log $(TOP)/logs/$(1).log $(3) > $(TOP)/logs/$(1).out \
		|| { grep -E "ERROR|Error" $(TOP)/logs/$(1).log | tail -5; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,$(TOP)/1_synth.odb,flow/navan_hash/floorplan.tcl,$(TOP_SETTINGS) flow/navan_hash/scan_swap.tcl))
$(eval $(call top_stage,3_pdn,$(TOP)/2_floorplan.odb,flow/navan_hash/pdn.tcl,$(TOP_SETTINGS)))
$(eval $(call top_stage,4_1_global_place,$(TOP)/3_pdn.odb,flow/navan_hash/global_place.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE)))
$(eval $(call top_stage,4_2_scan_chains,$(TOP)/4_1_global_place.odb,flow/navan_hash/scan_chains.tcl,$(TOP_SETTINGS) $(HASH_TILE_CHAINS)))
$(eval $(call top_stage,4_place,$(TOP)/4_2_scan_chains.odb,flow/navan_hash/place.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE)))
$(eval $(call top_stage,5_1_cts,$(TOP)/4_place.odb,flow/navan_hash/cts.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(eval $(call top_stage,5_2_test_hold,$(TOP)/5_1_cts.odb,flow/navan_hash/test_hold.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(eval $(call top_stage,5_3_grt,$(TOP)/5_2_test_hold.odb,flow/navan_hash/global_route.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(eval $(call top_stage,5_4_route,$(TOP)/5_3_grt.odb,flow/navan_hash/route.tcl,$(TOP_SETTINGS)))

# Parasitics of the routed top, in a session that does not write it
$(TOP)/stamps/extract: FORCE
	@$(STAMP) $@ --files flow/navan_hash/extract.tcl --setting "tools=$(TOOLS)"

$(TOP)/5_4_route.spef: $(TOP)/5_4_route.odb $(TOP)/stamps/extract
	LEVEL_BUILD=$(TOP) EXTRACT_STAGE=5_4_route $(TOP_OPENROAD) -log $(TOP)/logs/5_4_route_extract.log flow/navan_hash/extract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TOP)/logs/5_4_route_extract.log | tail -5; exit 1; }

$(eval $(call top_stage,5_5_eco,$(TOP)/5_4_route.spef,flow/navan_hash/eco.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(TOP)/5_5_eco.spef: $(TOP)/5_5_eco.odb $(TOP)/stamps/extract
	LEVEL_BUILD=$(TOP) EXTRACT_STAGE=5_5_eco $(TOP_OPENROAD) -log $(TOP)/logs/5_5_eco_extract.log flow/navan_hash/extract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TOP)/logs/5_5_eco_extract.log | tail -5; exit 1; }

$(eval $(call top_stage,5_6_eco,$(TOP)/5_5_eco.spef,flow/navan_hash/eco_second.tcl,flow/navan_hash/eco.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(TOP)/5_6_eco.spef: $(TOP)/5_6_eco.odb $(TOP)/stamps/extract
	LEVEL_BUILD=$(TOP) EXTRACT_STAGE=5_6_eco $(TOP_OPENROAD) -log $(TOP)/logs/5_6_eco_extract.log flow/navan_hash/extract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TOP)/logs/5_6_eco_extract.log | tail -5; exit 1; }

$(eval $(call top_stage,5_7_eco,$(TOP)/5_6_eco.spef,flow/navan_hash/eco_third.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl flow/navan_hash/wire_rc.tcl))
$(eval $(call top_stage,6_final,$(TOP)/5_7_eco.odb,flow/navan_hash/final.tcl,$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE) flow/navan_hash/reports.tcl))

# GDS
# KLayout streams the final DEF with the platform's layer map and keeps
# every cell as an instance. The .lyt names its LEFs relative to the DEF's
# folder, so both are given by their real paths: through the build link
# the vias would be lost with only a warning.
ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(HASH_TILE_VIEWS)/hash_tile.lef
HASH_TILE_GDS := $(HASH_TILE_VIEWS)/hash_tile.gds
TOP_GDS_IN := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(HASH_TILE_GDS)

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# Timing of the final top on the tile views that sign-off reads, one corner
# a session. The final stage's own report holds both corners in one
# session, where the phase clocks' latencies mix the two.
$(TOP)/reports/6_report.txt: $(TOP)/6_final.odb flow/navan_hash/final_report.tcl flow/navan_hash/reports.tcl \
		$(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE_TIMING)
	for corner in slow fast; do \
		LEVEL_BUILD=$(TOP) HASH_TILE_VIEWS=$(HASH_TILE_VIEWS) REPORT_CORNER=$$corner $(TOP_OPENROAD) \
			-log $(TOP)/logs/6_report_$$corner.log flow/navan_hash/final_report.tcl > /dev/null \
			|| { grep -E "ERROR|Error" $(TOP)/logs/6_report_$$corner.log | tail -5; exit 1; }; \
	done
	cat $(TOP)/reports/6_report_slow.txt $(TOP)/reports/6_report_fast.txt > $@

# The final stage writes the DEF beside the database, and a target without
# a recipe keeps the time make first read, so the GDS also follows the
# database: a rebuilt final stage once left the old GDS in place.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TOP)/6_final.def $(HASH_TILE_GDS)
	@mkdir -p $(TOP)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TOP)/gds/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(realpath $(TOP))
	klayout -zz -rd design_name=navan_hash -rd in_def=$(realpath $(TOP))/6_final.def -rd in_files="$(TOP_GDS_IN)" \
		-rd seal_file="" -rd out_file=$(abspath $(TOP))/gds/6_final.gds -rd tech_file=$(abspath $(TOP))/gds/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	! grep -E "ERROR|WARN" $(TOP)/logs/6_gds.log
	mv $(TOP)/gds/6_final.gds $@

# Views for integration
# Each timing view is written in a session of its own. The SDCs carry the
# reference registers and latencies that the mode files measure on the
# final layout. The SPEF holds the top's own nets; the tiles' are in the
# tile views.
# The early view of each corner serves hold (read_liberty -min). Both
# views take their output arcs from the block at each load in VIEW_LOADS.

$(TOP_TIMING_VIEWS) &: $(TOP)/6_final.odb flow/navan_hash/views.tcl flow/common/merge_views.py \
		flow/common/output_arcs.py flow/common/clock_slew_view.py $(TOP_SETTINGS) $(TOP_SDC) \
		$(TOP_TILE)
	@mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
		for arcs in 0 1; do \
			log=$(TOP)/logs/6_view_$${corner}_$$arcs.log; \
			LEVEL_BUILD=$(TOP) HASH_TILE_VIEWS=$(HASH_TILE_VIEWS) VIEW_CORNER=$$corner VIEW_OUTPUT_ARCS=$$arcs \
				VIEW_SLEWS="$(VIEW_SLEWS)" VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" VIEW_LOADS="$(VIEW_LOADS)" \
				$(TOP_OPENROAD) -log $$log flow/navan_hash/views.tcl > /dev/null \
				|| { grep -E "ERROR|Error" $$log | tail -5; exit 1; }; \
		done; \
		for clock in $(VIEW_CLOCK_SLEWS); do \
			view=$(TOP)/view_slews/navan_hash_$${corner}_clk$$clock; \
			$(PYTHON) flow/common/merge_views.py --out $${view}_model.lib --corrections $${view}_derate.txt \
				$(foreach slew,$(VIEW_SLEWS),$(slew)=$(TOP)/view_slews/navan_hash_$${corner}_$(slew)_clk$${clock}.lib); \
			for kind in late early; do \
				$(PYTHON) flow/common/output_arcs.py --kind $$kind --out $${view}_$$kind.lib \
					$(foreach load,$(VIEW_LOADS),--arcs $(load)=$${view}_load$(load).txt) $${view}_model.lib; \
			done; \
		done; \
		$(PYTHON) flow/common/clock_slew_view.py --out $(TOP_VIEWS)/navan_hash_$$corner.lib \
			$(foreach clock,$(VIEW_CLOCK_SLEWS),$(clock)=$(TOP)/view_slews/navan_hash_$${corner}_clk$(clock)_late.lib); \
		$(PYTHON) flow/common/clock_slew_view.py --out $(TOP_VIEWS)/navan_hash_$${corner}_early.lib \
			$(foreach clock,$(VIEW_CLOCK_SLEWS),$(clock)=$(TOP)/view_slews/navan_hash_$${corner}_clk$(clock)_early.lib); \
	done

$(TOP_VIEWS)/navan_hash_%.sdc: $(TOP)/6_final.odb flow/navan_hash/mode_sdc.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_TILE)
	@mkdir -p $(TOP_VIEWS)
	LEVEL_BUILD=$(TOP) HASH_TILE_VIEWS=$(HASH_TILE_VIEWS) VIEW_MODE=$* $(TOP_OPENROAD) \
		-log $(TOP)/logs/6_sdc_$*.log flow/navan_hash/mode_sdc.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TOP)/logs/6_sdc_$*.log | tail -5; exit 1; }

$(TOP_VIEWS)/navan_hash.lef $(TOP_VIEWS)/navan_hash.v &: $(TOP)/6_final.odb flow/navan_hash/abstract.tcl
	@mkdir -p $(TOP_VIEWS)
	LEVEL_BUILD=$(TOP) $(TOP_OPENROAD) -log $(TOP)/logs/6_abstract.log flow/navan_hash/abstract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TOP)/logs/6_abstract.log | tail -5; exit 1; }

$(TOP_VIEWS)/navan_hash.spef: $(TOP)/6_final.odb
	@mkdir -p $(TOP_VIEWS)
	cp $(TOP)/6_final.spef $@

$(TOP_VIEWS)/navan_hash.gds: $(TOP)/6_final.gds
	@mkdir -p $(TOP_VIEWS)
	cp $< $@

# Pictures of the placed and routed top for the run records
runs/navan_hash_place.png: $(TOP)/reports/4_place.png
	cp $< $@

runs/navan_hash_route.png: $(TOP)/6_final.gds flow/navan_hash/layout_image.py
	$(PYTHON_EXE) flow/navan_hash/layout_image.py $< $(ASAP7)/KLayout/asap7.lyp $@

runs/navan_hash_congestion.png: $(TOP)/5_3_grt.odb flow/common/congestion_map.py flow/common/placement_image.py
	$(OPENROAD_PYTHON) flow/common/congestion_map.py $< $@ $(TOP)/reports/5_3_grt_congestion_map.txt

# Chain and phase map for the tester, from the chains as built
doc/chain_map.rst: $(TOP)/6_final.odb flow/navan_hash/chain_map.py $(HASH_TILE_CHAINS)
	$(PYTHON) flow/navan_hash/chain_map.py --built $(TOP)/reports/6_final_chains.tsv \
		--stitched $(TOP)/reports/4_2_scan_chains.tsv --tile $(HASH_TILE_CHAINS) --out $@

$(TOP)/reports/4_place.png: $(TOP)/4_place.odb flow/common/placement_image.py
	$(PYTHON) flow/common/placement_image.py $(TOP)/reports/4_place_cells.tsv $(TOP)/reports/4_place_worst_path.txt $@

# Constraints and taps before routing, on the placed top or on its netlist
navan_hash-early: $(TOP)/4_place.odb $(TOP_TILE_TIMING)
	signoff run signoff/navan_hash.toml --early $< -D tile=$(HASH_TILE_VIEWS) --out $(TOP)/signoff_early

navan_hash-early-synth: $(TOP)/1_synth.odb $(TOP_TILE_TIMING)
	signoff run signoff/navan_hash.toml --early $(TOP)/1_synth.v -D tile=$(HASH_TILE_VIEWS) --out $(TOP)/signoff_early_synth

# Floorplan and scan targets on the placed top. CI places it on the
# provisional tile views.
navan_hash-check: $(TOP)/4_place.odb $(HASH_TILE_CHAINS)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level navan_hash --settings $(TOP_SETTINGS) \
		--tile-chains $(HASH_TILE_CHAINS) $(TOP)/4_place.odb

# The check must fail on a layout and settings that miss the targets
test-check-floorplan-top: $(TOP)/provisional/hash_tile.lef
	@mkdir -p $(TOP)/reports
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level navan_hash --settings tests/cases/navan_hash_bad_settings.tcl \
		--lef $(TOP)/provisional/hash_tile.lef --tile-chains tests/cases/navan_hash_tile_chains.tsv \
		tests/cases/navan_hash_bad_floorplan.def > $(TOP)/reports/check_floorplan_bad.txt 2>&1
	grep -q "^FAIL settings signal_layers" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL settings channel" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL macro orientation" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL tile pins face the spine" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL channels" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL keep-out tiles" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL pin sides" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL pin layers" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL supply layers" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL flops outside scan" $(TOP)/reports/check_floorplan_bad.txt
	grep -q "^FAIL chains" $(TOP)/reports/check_floorplan_bad.txt
	@echo "check_floorplan.py fails on the top's case in tests/cases as it should"

# The bumps as sign-off's power sources, written into signoff/navan_hash.toml
navan_hash-bumps: $(TOP)/3_pdn.odb
	LEVEL_BUILD=$(TOP) $(TOP_OPENROAD) -log $(TOP)/logs/bumps.log flow/navan_hash/bumps.tcl > /dev/null

clean-navan_hash:
	rm -rf $(TOP)/orfs $(TOP)/logs $(TOP)/reports $(TOP)/stamps $(TOP)/gds $(TOP)/*.odb $(TOP)/*.v $(TOP)/*.def \
		$(TOP)/*.gds $(TOP)/*.spef $(TOP_VIEWS)
