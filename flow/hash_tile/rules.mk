# hash_tile: ORFS synthesis, then our own stages to the final layout and its views

TILE := build/hash_tile
TILE_ORFS := $(TILE)/orfs
TILE_RESULTS := $(TILE_ORFS)/results/asap7/hash_tile/base
TILE_RTL := $(call design_files,designs/hash_tile.json)
TILE_SDC := constraints/hash_tile_func.sdc constraints/hash_tile_shift.sdc constraints/hash_tile_capture.sdc
TILE_SETTINGS := flow/hash_tile/settings.tcl
TILE_VIEWS := $(TILE)/views
TILE_TIMING_VIEWS := $(foreach corner,SS TT FF,$(addprefix $(TILE_VIEWS)/hash_tile_$(corner),.lib _derated.lib _early.lib))
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,hash_tile.lef hash_tile.v hash_tile.gds \
	hash_tile_SS.spef hash_tile_TT.spef hash_tile_FF.spef) $(TILE_TIMING_VIEWS)

LEVELS += hash_tile
CI_CLEAN += hash_tile
CI_FLOW += hash_tile-place
CI_CHECKS += hash_tile-early hash_tile-check test-check-floorplan

.PHONY: hash_tile hash_tile-synth hash_tile-floorplan hash_tile-pdn hash_tile-place hash_tile-cts hash_tile-grt hash_tile-route
.PHONY: hash_tile-final hash_tile-views
.PHONY: hash_tile-early hash_tile-check test-check-floorplan clean-hash_tile
hash_tile: hash_tile-final hash_tile-views
hash_tile-synth: $(TILE)/1_synth.odb
hash_tile-floorplan: $(TILE)/2_floorplan.odb
hash_tile-pdn: $(TILE)/3_pdn.odb
hash_tile-place: $(TILE)/4_place.odb $(TILE)/reports/4_place.png
hash_tile-cts: $(TILE)/5_cts.odb
hash_tile-grt: $(TILE)/5_1_grt.odb
hash_tile-route: $(TILE)/5_2_route.odb
hash_tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/reports/6_final_timing.txt \
	runs/hash_tile_place.png runs/hash_tile_route.png runs/hash_tile_congestion.png
hash_tile-views: $(TILE_VIEW_FILES)

# Synthesis
$(TILE)/stamps/1_synth: FORCE
	@$(STAMP) $@ --files designs/hash_tile.json $(TILE_RTL) flow/hash_tile/config.mk constraints/hash_tile_func.sdc \
		flow/common/count_cells.tcl --setting "DONT_USE_CELLS=$(DONT_USE)" --setting "threads=$(THREADS)" \
		--setting "tools=$(TOOLS)"

$(TILE)/1_synth.odb: $(TILE)/stamps/1_synth
	rm -rf $(TILE_ORFS)
	@mkdir -p $(TILE)/logs $(TILE)/reports
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hash_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_ORFS) \
		DONT_USE_CELLS="$(DONT_USE)" synth > $(TILE)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(TILE)/logs/1_synth.log; exit 1; }
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE)/1_synth.v
	cp $(TILE_RESULTS)/1_synth.odb $@
	LEVEL_BUILD=$(TILE) $(OPENROAD) -log $(TILE)/logs/1_synth_count.log flow/common/count_cells.tcl > /dev/null
	cat $(TILE)/reports/1_synth_cells.txt

# Our own stages
$(eval $(call stage,hash_tile,2_floorplan,$(TILE)/1_synth.odb,flow/hash_tile/floorplan.tcl,$(TILE_SETTINGS)))
$(eval $(call stage,hash_tile,3_pdn,$(TILE)/2_floorplan.odb,flow/hash_tile/pdn.tcl,$(TILE_SETTINGS)))
$(eval $(call stage,hash_tile,4_1_global_place,$(TILE)/3_pdn.odb,flow/hash_tile/global_place.tcl,$(TILE_SETTINGS) $(TILE_SDC)))
$(eval $(call stage,hash_tile,4_2_scan_chains,$(TILE)/4_1_global_place.odb,flow/hash_tile/scan_chains.tcl,$(TILE_SETTINGS) flow/hash_tile/chains.tcl))
$(eval $(call stage,hash_tile,4_place,$(TILE)/4_2_scan_chains.odb,flow/hash_tile/place.tcl,$(TILE_SETTINGS) $(TILE_SDC)))

$(eval $(call stage,hash_tile,5_cts,$(TILE)/4_place.odb,flow/hash_tile/cts.tcl,$(TILE_SETTINGS) $(TILE_SDC) flow/hash_tile/reports.tcl flow/hash_tile/chains.tcl))
$(eval $(call stage,hash_tile,5_1_grt,$(TILE)/5_cts.odb,flow/hash_tile/global_route.tcl,$(TILE_SETTINGS) $(TILE_SDC) flow/hash_tile/reports.tcl))
$(eval $(call stage,hash_tile,5_2_route,$(TILE)/5_1_grt.odb,flow/hash_tile/detail_route.tcl,$(TILE_SETTINGS)))

# Parasitics of a routed database, in a session that does not write it
$(TILE)/stamps/extract: FORCE
	@$(STAMP) $@ --files flow/hash_tile/extract.tcl --setting "tools=$(TOOLS)"

$(TILE)/5_2_route.spef $(TILE)/6_final.spef: $(TILE)/%.spef: $(TILE)/%.odb $(TILE)/stamps/extract
	LEVEL_BUILD=$(TILE) EXTRACT_STAGE=$* $(OPENROAD) -log $(TILE)/logs/$*_extract.log flow/hash_tile/extract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TILE)/logs/$*_extract.log | tail -5; exit 1; }

# ECO round on the routed tile, which writes the final database and DEF
$(eval $(call stage,hash_tile,6_final,$(TILE)/5_2_route.spef,flow/hash_tile/eco.tcl,$(TILE_SETTINGS) $(TILE_SDC) flow/hash_tile/reports.tcl))

$(TILE)/6_final.def: $(TILE)/6_final.odb

$(TILE)/reports/6_final_timing.txt: $(TILE)/6_final.spef flow/hash_tile/final_report.tcl $(TILE_SETTINGS) $(TILE_SDC)
	for corner in slow fast; do \
		LEVEL_BUILD=$(TILE) REPORT_CORNER=$$corner $(OPENROAD) -log $(TILE)/logs/6_final_report_$$corner.log \
			flow/hash_tile/final_report.tcl > /dev/null \
			|| { grep -E "ERROR|Error" $(TILE)/logs/6_final_report_$$corner.log | tail -5; exit 1; }; \
	done
	cat $(TILE)/reports/6_final_timing_slow.txt $(TILE)/reports/6_final_timing_fast.txt > $@

# GDS, streamed by KLayout with the platform's layer map and cells. The
# .lyt copy names its LEFs from the DEF's folder, as KLayout reads them.
TILE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
TILE_GDS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds)

$(TILE)/klayout.lyt:
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ --lef-files $(TILE_LEFS) --reference-dir $(TILE)

# The GDS also follows the database, since the DEF's rule has no recipe
# and make would keep the time it first read for it
$(TILE)/6_final.gds: $(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/klayout.lyt
	klayout -zz -rd design_name=hash_tile -rd in_def=$(TILE)/6_final.def -rd in_files="$(TILE_GDS_CELLS)" \
		-rd seal_file="" -rd layer_map="" -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_final_gds.log 2>&1 \
		|| { tail -5 $(TILE)/logs/6_final_gds.log; exit 1; }
	! grep -q "ERROR" $(TILE)/logs/6_final_gds.log

# Views for the top, each timing view in a session of its own
# Input slews of the timing models of both levels, in ps, up to the
# Liberty limit of 320
VIEW_SLEWS := 5 25 50 100 200 320

# Slews at the clock port of both levels' timing views, in ps. The top's
# tree gives the tile's clk 12 to 38.
VIEW_CLOCK_SLEWS := 0 20 40 80

# Loads on the outputs at which both levels' output arcs are timed, in fF
VIEW_LOADS := 0 2.5 5 10 20 40 80

# hash_tile_CORNER.lib is the view that the top's flow reads, with clk as a
# sharp edge. The derated view adds the tile's own derate to the input
# checks, is tabled by the slew on clk and takes its output arcs from the
# tile at each load, and the early view gives the early arrivals. The top's
# sign-off and hand-off views read those two.
$(TILE_TIMING_VIEWS) &: $(TILE)/6_final.spef flow/hash_tile/views.tcl flow/common/merge_views.py \
		flow/common/output_arcs.py flow/common/clock_slew_view.py $(TILE_SETTINGS) constraints/hash_tile_func.sdc
	@mkdir -p $(TILE_VIEWS)
	for corner in SS TT FF; do \
		LEVEL_BUILD=$(TILE) VIEW_CORNER=$$corner VIEW_SLEWS="$(VIEW_SLEWS)" VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" \
			VIEW_LOADS="$(VIEW_LOADS)" $(OPENROAD) -log $(TILE)/logs/6_view_$$corner.log flow/hash_tile/views.tcl > /dev/null \
			|| { grep -E "ERROR|Error" $(TILE)/logs/6_view_$$corner.log | tail -5; exit 1; }; \
		$(PYTHON) flow/common/merge_views.py --out $(TILE_VIEWS)/hash_tile_$$corner.lib \
			$(foreach slew,$(VIEW_SLEWS),$(slew)=$(TILE)/view_slews/hash_tile_$${corner}_$(slew).lib); \
		for clock in $(VIEW_CLOCK_SLEWS); do \
			view=$(TILE)/view_slews/hash_tile_$${corner}_clk$$clock; \
			models="$(foreach slew,$(VIEW_SLEWS),$(slew)=$(TILE)/view_slews/hash_tile_$${corner}_$(slew)_clk$${clock}.lib)"; \
			$(PYTHON) flow/common/merge_views.py --out $${view}_model.lib --corrections $${view}_derate.txt $$models; \
			for kind in late early; do \
				$(PYTHON) flow/common/output_arcs.py --kind $$kind --out $${view}_$$kind.lib \
					$(foreach load,$(VIEW_LOADS),--arcs $(load)=$${view}_load$(load).txt) $${view}_model.lib; \
			done; \
		done; \
		$(PYTHON) flow/common/clock_slew_view.py --out $(TILE_VIEWS)/hash_tile_$${corner}_derated.lib \
			$(foreach clock,$(VIEW_CLOCK_SLEWS),$(clock)=$(TILE)/view_slews/hash_tile_$${corner}_clk$(clock)_late.lib); \
		$(PYTHON) flow/common/clock_slew_view.py --out $(TILE_VIEWS)/hash_tile_$${corner}_early.lib \
			$(foreach clock,$(VIEW_CLOCK_SLEWS),$(clock)=$(TILE)/view_slews/hash_tile_$${corner}_clk$(clock)_early.lib); \
	done

$(TILE_VIEWS)/hash_tile.lef $(TILE_VIEWS)/hash_tile.v &: $(TILE)/6_final.odb flow/hash_tile/abstract.tcl
	@mkdir -p $(TILE_VIEWS)
	LEVEL_BUILD=$(TILE) $(OPENROAD) -log $(TILE)/logs/6_abstract.log flow/hash_tile/abstract.tcl > /dev/null \
		|| { grep -E "ERROR|Error" $(TILE)/logs/6_abstract.log | tail -5; exit 1; }

# One extraction serves every corner
$(TILE_VIEWS)/hash_tile_%.spef: $(TILE)/6_final.spef
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/hash_tile.gds: $(TILE)/6_final.gds
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE)/reports/4_place.png: $(TILE)/4_place.odb flow/common/placement_image.py
	$(PYTHON) flow/common/placement_image.py $(TILE)/reports/4_place_cells.tsv $(TILE)/reports/4_place_worst_path.txt $@

# Pictures of the placed and routed tile for the run records
runs/hash_tile_place.png: $(TILE)/reports/4_place.png
	cp $< $@

runs/hash_tile_route.png: $(TILE)/6_final.gds flow/hash_tile/layout_image.py
	$(PYTHON_EXE) flow/hash_tile/layout_image.py $< $(ASAP7)/KLayout/asap7.lyp $@

runs/hash_tile_congestion.png: $(TILE)/5_1_grt.odb flow/common/congestion_map.py flow/common/placement_image.py
	$(OPENROAD_PYTHON) flow/common/congestion_map.py $< $@ $(TILE)/reports/5_1_grt_congestion_map.txt

# Checks on the placed tile
hash_tile-early: $(TILE)/4_place.odb
	signoff run signoff/hash_tile.toml --early $(TILE)/4_place.odb -j $(THREADS) --out $(TILE)/signoff_early

hash_tile-check: $(TILE)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --level hash_tile --settings $(TILE_SETTINGS) \
		--floorplan $(TILE)/2_floorplan.odb $(TILE)/4_place.odb

# The check must fail on a layout and settings that miss the targets
test-check-floorplan:
	@mkdir -p $(TILE)/reports
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py --level hash_tile --settings tests/cases/hash_tile_bad_settings.tcl \
		tests/cases/hash_tile_bad_floorplan.def > $(TILE)/reports/check_floorplan_bad.txt 2>&1
	grep -q "^FAIL settings pin edge" $(TILE)/reports/check_floorplan_bad.txt
	grep -q "^FAIL starting utilization" $(TILE)/reports/check_floorplan_bad.txt
	grep -q "^FAIL pin edge" $(TILE)/reports/check_floorplan_bad.txt
	grep -q "^FAIL scan flops" $(TILE)/reports/check_floorplan_bad.txt
	@echo "check_floorplan.py fails on tests/cases as it should"

clean-hash_tile:
	rm -rf $(TILE)
