# DEEP-RING DERIVATIVE
# Revision B's function with 1,024 records per core in two 512x64 banks. Its sources are revision B's copy with
# the depth patch applied, synthesized anew and laid out by the project's stage scripts with a settings file of its
# own read after the project's. Everything it builds lies under its own folder. The Makefile includes this file
# after revb.mk.
DEEP_DIR := $(BUILD)/deep
DEEP_SRC := $(DEEP_DIR)/src
DEEP_PATCH := deep/deep.patch
DEEP_CASES := $(DEEP_DIR)/cases
DEEP_DESIGN := $(DEEP_DIR)/design.json
DEEP_SYNTH_DIR := $(DEEP_DIR)/synth
DEEP_LAYOUT_DIR := $(DEEP_DIR)/layout
DEEP_GDS_DIR := $(DEEP_DIR)/gds
DEEP_VIEWS_DIR := $(DEEP_DIR)/views
DEEP_SETTINGS := flow/settings_deep.tcl
DEEP_PINS := flow/$(DESIGN)_deep.pins
DEEP_NETLIST := $(DEEP_SYNTH_DIR)/$(DESIGN).v
DEEP_COMMON := $(FLOW_COMMON) $(DEEP_SETTINGS) deep.mk
DEEP_ENV := FLOW_BUILD=$(abspath $(DEEP_LAYOUT_DIR)) NETLIST=$(abspath $(DEEP_NETLIST)) \
  FLOW_SETTINGS=$(abspath $(DEEP_SETTINGS))
DEEP_FLOORPLAN_ARGS := --floorplan $(DEEP_LAYOUT_DIR)/scan_swap.def --settings $(DEEP_SETTINGS) --pins $(DEEP_PINS)

# The 512x64 bank's views, for synthesis, the proof and the GDS merge.
DEEP_SRAM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
DEEP_SRAM_LEF := $(PLATFORM)/lef/$(DEEP_SRAM_MACRO).lef
DEEP_SRAM_GDS := $(PLATFORM)/gds/$(DEEP_SRAM_MACRO).gds
DEEP_SRAM_ENV := SRAM_SLOW_LIB=$(PLATFORM)/lib/$(DEEP_SRAM_MACRO)_slow_1p08V_125C.lib SRAM_LEF=$(DEEP_SRAM_LEF)

.PHONY: deep-source deep-design deep-synth deep-floorplan deep-ci-flow deep-place deep-cts deep-global-route \
  deep-route gds-deep early-deep equiv-deep check-deep check-deep-floorplan check-deep-floorplan-selftest \
  deep-congestion deep-picture deep-unit-picture views-deep check-views-deep-selftest deep-collection-gr \
  check-deep-collection deep-all-nets compare-deep-outline race-counts-deep drain-stalls-deep

# SOURCES
# The depth patch goes onto revision B's copy, after ECO A.
$(DEEP_SRC)/source.stamp: $(REVB_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(REVB_SRC)/source.stamp $(DEEP_PATCH) -- \
	  python3 scripts/eco_source.py --base $(REVB_SRC) --patch $(DEEP_PATCH) --out $(DEEP_SRC)

deep-source: $(DEEP_SRC)/source.stamp

# CASES AND DESIGN DESCRIPTION
# The patched generator at its default period writes the derivative's cases into a folder of its own, which the
# design description names for the bench and the power workload.
$(DEEP_CASES)/cases.stamp: $(DEEP_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(DEEP_SRC)/source.stamp -- \
	  sh -c 'rm -rf $(DEEP_CASES) && mkdir -p $(DEEP_CASES) && python3 $(DEEP_SRC)/model/gen_cases.py --out $(DEEP_CASES)'

deep-design: $(DEEP_DESIGN)
$(DEEP_DESIGN): $(DEEP_SRC)/source.stamp $(DEEP_CASES)/cases.stamp scripts/grade_design.py deep.mk
	mkdir -p $(DEEP_DIR)
	python3 scripts/grade_design.py --design $(DEEP_SRC)/design.json --cases $(DEEP_CASES) --out $@

# RING-WRITE RACES AND DRAIN STALLS
# The ring-write races of race-counts on the derivative's RTL with its own cases at 7.14 ns, and the collision changes,
# each of which must fail its trigger run. The drain monitor of the copy's bench folder counts the drain stages that
# hold a word when rec_ready falls, in the runs with drains. Both tables go under the derivative's build folder. Not
# part of CI.
race-counts-deep: deep-design
	SRAM_MACRO=$(DEEP_SRAM_MACRO) python3 scripts/race_counts.py --src $(DEEP_SRC) --run 7.14:$(DEEP_CASES) \
	  --out $(DEEP_DIR)/race

drain-stalls-deep: deep-design
	python3 scripts/drain_stalls.py --src $(DEEP_SRC) --cases $(DEEP_CASES) --out $(DEEP_DIR)/drain_stalls

# SYNTHESIS
$(DEEP_SYNTH_DIR)/synth.stamp: $(DEEP_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(DEEP_SRC)/source.stamp tools/synth.tcl tools/tools.mk constraints/func.sdc deep.mk -- \
	  sh -c 'mkdir -p $(DEEP_SYNTH_DIR) && RTL_FILES="$$(cat $(DEEP_SRC)/rtl_files.txt)" SYNTH_DIR=$(DEEP_SYNTH_DIR) \
	    $(DEEP_SRAM_ENV) $(SYNTH_RUN) > $(DEEP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(DEEP_SYNTH_DIR)/synth.log; exit 1; }'

deep-synth: $(DEEP_SYNTH_DIR)/synth.stamp

# LAYOUT STAGES
define deep_stage
$(DEEP_LAYOUT_DIR)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(DEEP_COMMON) $(2) $(3) -- \
	  sh -c 'mkdir -p $(DEEP_LAYOUT_DIR) && $(DEEP_ENV) $$(PNR_RUN) flow/$(1).tcl > $(DEEP_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(DEEP_LAYOUT_DIR)/$(1).log; exit 1; }'
endef

$(eval $(call deep_stage,floorplan,$(DEEP_SYNTH_DIR)/synth.stamp,$(DEEP_PINS)))
$(eval $(call deep_stage,scan_swap,$(DEEP_LAYOUT_DIR)/floorplan.stamp))
$(eval $(call deep_stage,pdn,$(DEEP_LAYOUT_DIR)/scan_swap.stamp))
$(eval $(call deep_stage,global_place,$(DEEP_LAYOUT_DIR)/pdn.stamp))
$(eval $(call deep_stage,scan_stitch,$(DEEP_LAYOUT_DIR)/global_place.stamp))
$(eval $(call deep_stage,detail_place,$(DEEP_LAYOUT_DIR)/scan_stitch.stamp))
$(eval $(call deep_stage,cts,$(DEEP_LAYOUT_DIR)/detail_place.stamp))
$(eval $(call deep_stage,global_route,$(DEEP_LAYOUT_DIR)/cts.stamp))
$(eval $(call deep_stage,detail_route,$(DEEP_LAYOUT_DIR)/global_route.stamp))
$(eval $(call deep_stage,final,$(DEEP_LAYOUT_DIR)/detail_route.stamp))

deep-floorplan: $(DEEP_LAYOUT_DIR)/pdn.stamp
deep-ci-flow: $(DEEP_LAYOUT_DIR)/scan_stitch.stamp
deep-place: $(DEEP_LAYOUT_DIR)/detail_place.stamp
deep-cts: $(DEEP_LAYOUT_DIR)/cts.stamp
deep-global-route: $(DEEP_LAYOUT_DIR)/global_route.stamp
deep-route: $(DEEP_LAYOUT_DIR)/final.stamp

# GDS
gds-deep: $(DEEP_GDS_DIR)/gds.stamp
$(DEEP_GDS_DIR)/gds.stamp: $(DEEP_LAYOUT_DIR)/final.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(DEEP_LAYOUT_DIR)/final.stamp deep.mk -- \
	  sh -c 'mkdir -p $(DEEP_GDS_DIR) && $(PYTHON_EXE) scripts/stream_gds.py --def $(DEEP_LAYOUT_DIR)/$(DESIGN).def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(DEEP_SRAM_LEF) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(DEEP_SRAM_GDS) \
	    --out $(DEEP_GDS_DIR)/$(DESIGN).gds > $(DEEP_GDS_DIR)/stream.log 2>&1 || { tail -20 $(DEEP_GDS_DIR)/stream.log; exit 1; }'

# CONGESTION AND PICTURES
deep-congestion: $(DEEP_LAYOUT_DIR)/global_route.stamp
	python3 scripts/congestion_map.py $(DEEP_LAYOUT_DIR)/reports/global_route_congestion.rpt \
	  --def $(DEEP_LAYOUT_DIR)/global_route.def --lef $(DEEP_SRAM_LEF) --log $(DEEP_LAYOUT_DIR)/global_route.log

deep-picture: $(DEEP_LAYOUT_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen SRAM_LEF=$(DEEP_SRAM_LEF) DEF=$(DEEP_LAYOUT_DIR)/$(DESIGN).def PNG=$(DEEP_LAYOUT_DIR)/layout.png \
	  WIDTH=1200 openroad -gui -no_init -exit scripts/picture.tcl > $(DEEP_LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(DEEP_LAYOUT_DIR)/picture.log; exit 1; }
	convert $(DEEP_LAYOUT_DIR)/layout.png -colors 64 PNG8:doc/layout_deep.png

deep-unit-picture: $(DEEP_LAYOUT_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen SRAM_LEF=$(DEEP_SRAM_LEF) DEF=$(DEEP_LAYOUT_DIR)/$(DESIGN).def \
	  PNG=$(DEEP_LAYOUT_DIR)/placement_units.png WIDTH=1500 openroad -gui -no_init -exit scripts/unit_picture.tcl \
	  > $(DEEP_LAYOUT_DIR)/unit_picture.log 2>&1 || { tail -20 $(DEEP_LAYOUT_DIR)/unit_picture.log; exit 1; }
	convert $(DEEP_LAYOUT_DIR)/placement_units.png -dither None -colors 64 PNG8:doc/placement_units_deep.png

# CHECKS
early-deep: deep-ci-flow deep-design
	signoff run signoff/$(DESIGN)_deep.toml -D build=$(BUILD) --early $(DEEP_LAYOUT_DIR)/scan_stitch.def \
	  --out $(SIGNOFF_DIR)/early-deep

check-deep-floorplan: deep-ci-flow
	python3 scripts/check_floorplan.py $(DEEP_FLOORPLAN_ARGS) --placed $(DEEP_LAYOUT_DIR)/scan_stitch.def

check-deep-floorplan-selftest: deep-ci-flow
	scripts/check_floorplan_selftest.sh $(DEEP_LAYOUT_DIR)/scan_swap.def $(DEEP_LAYOUT_DIR)/scan_stitch.def \
	  $(DEEP_LAYOUT_DIR)/selftest --settings $(DEEP_SETTINGS) --pins $(DEEP_PINS)

# The final netlist against the derivative's patched RTL, with its synthesis record as hints.
equiv-deep: $(DEEP_LAYOUT_DIR)/final.stamp $(DEEP_SYNTH_DIR)/synth.stamp
	RTL_FILES="$$(cat $(DEEP_SRC)/rtl_files.txt)" SYNTH_DIR=$(DEEP_SYNTH_DIR) $(DEEP_SRAM_ENV) \
	  $(EQUIV_RUN) $(abspath $(DEEP_DIR)/equiv) $(abspath $(DEEP_LAYOUT_DIR)/$(DESIGN).v)

# The floorplan and scan targets on the routed layout, the SRAM clock offsets and spare leaf slots, scan shift and
# the reset X check on the final netlist, and the proof.
check-deep: $(DEEP_LAYOUT_DIR)/final.stamp
	status=0; \
	python3 scripts/check_floorplan.py $(DEEP_FLOORPLAN_ARGS) --placed $(DEEP_LAYOUT_DIR)/$(DESIGN).def || status=1; \
	$(MAKE) check-deep-floorplan-selftest || status=1; \
	for check in sram_clock spare_slots; do \
	  CHECK_DB=$(DEEP_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS=$(abspath $(DEEP_SETTINGS)) $(PNR_RUN) scripts/$$check.tcl \
	    > $(DEEP_LAYOUT_DIR)/check_$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|rror" $(DEEP_LAYOUT_DIR)/check_$$check.log; \
	done; \
	$(MAKE) scan-sim xcheck NETLIST=$(DEEP_LAYOUT_DIR)/$(DESIGN).v NETSIM_DIR=$(BUILD)/netsim/deep || status=1; \
	$(MAKE) equiv-deep || status=1; \
	exit $$status

# COLLECTION NETS
# Every net from a bank read register through the drain's collection to the output port's registers, held to 70% of
# its slew and load limits on the global routes and to 75% on the slow parasitics that sign-off extracted.
DEEP_SIGNOFF_SPEF := $(SIGNOFF_DIR)/deep/parasitics/slow_1p08V_125C.spef

deep-collection-gr: $(DEEP_LAYOUT_DIR)/global_route.stamp
	CHECK_DB=$(DEEP_LAYOUT_DIR)/global_route.odb FLOW_SETTINGS=$(abspath $(DEEP_SETTINGS)) $(PNR_RUN) \
	  scripts/collection_nets.tcl > $(DEEP_LAYOUT_DIR)/collection_gr.log 2>&1 || { tail -5 $(DEEP_LAYOUT_DIR)/collection_gr.log; exit 1; }
	python3 scripts/collection_nets.py $(DEEP_LAYOUT_DIR)/collection_gr.log --liberty $(STDCELL_SLOW_LIB) --bar 0.70

check-deep-collection: $(DEEP_LAYOUT_DIR)/final.stamp
	@test -f $(DEEP_SIGNOFF_SPEF) || { echo "FAIL: no sign-off parasitics $(DEEP_SIGNOFF_SPEF)"; exit 1; }
	CHECK_SPEF=$(DEEP_SIGNOFF_SPEF) CHECK_DB=$(DEEP_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS=$(abspath $(DEEP_SETTINGS)) \
	  $(PNR_RUN) scripts/collection_nets.tcl > $(DEEP_LAYOUT_DIR)/collection_signoff.log 2>&1 \
	  || { tail -5 $(DEEP_LAYOUT_DIR)/collection_signoff.log; exit 1; }
	python3 scripts/collection_nets.py $(DEEP_LAYOUT_DIR)/collection_signoff.log --liberty $(STDCELL_SLOW_LIB) --bar 0.75

# Every net that a standard cell drives, on the same parasitics, against the 95% at which release 1.4's worst slew and
# load stood.
deep-all-nets: $(DEEP_LAYOUT_DIR)/final.stamp
	@test -f $(DEEP_SIGNOFF_SPEF) || { echo "FAIL: no sign-off parasitics $(DEEP_SIGNOFF_SPEF)"; exit 1; }
	CHECK_ALL_NETS=1 CHECK_SPEF=$(DEEP_SIGNOFF_SPEF) CHECK_DB=$(DEEP_LAYOUT_DIR)/$(DESIGN).odb \
	  FLOW_SETTINGS=$(abspath $(DEEP_SETTINGS)) $(PNR_RUN) scripts/collection_nets.tcl > $(DEEP_LAYOUT_DIR)/all_nets.log 2>&1 \
	  || { tail -5 $(DEEP_LAYOUT_DIR)/all_nets.log; exit 1; }
	python3 scripts/collection_nets.py $(DEEP_LAYOUT_DIR)/all_nets.log --liberty $(STDCELL_SLOW_LIB) --bar 0.95

# OUTLINE AGAINST RELEASE 1.4
# What the top level sees of the layout, against release 1.4's: die, pins, macros, TopMetal1 straps and the
# abstract's pins. DEEP_BEFORE names the build folder of a clean clone of the last commit before the drain chain,
# built with make views-deep, whose three layout files equal release 1.4's digests.
compare-deep-outline: views-deep
	@test -d "$(DEEP_BEFORE)/deep/views" || { echo "FAIL: DEEP_BEFORE names no build folder with the derivative's views"; exit 1; }
	python3 scripts/compare_outline.py --before-floorplan $(DEEP_BEFORE)/deep/layout/floorplan.def \
	  --after-floorplan $(DEEP_LAYOUT_DIR)/floorplan.def --before-routed $(DEEP_BEFORE)/deep/layout/$(DESIGN).def \
	  --after-routed $(DEEP_LAYOUT_DIR)/$(DESIGN).def --before-lef $(DEEP_BEFORE)/deep/views/$(DESIGN).lef \
	  --after-lef $(DEEP_VIEWS_DIR)/$(DESIGN).lef

# HAND-OFF VIEWS
# The same views as the compact derivative's, written from the derivative's final layout with its own pin file,
# whose edges and order the view check holds the abstract's pins to.
views-deep: $(DEEP_VIEWS_DIR)/views.stamp
$(DEEP_VIEWS_DIR)/views.stamp: $(DEEP_LAYOUT_DIR)/final.stamp $(DEEP_GDS_DIR)/gds.stamp FORCE
	@$(STAMP) $@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $(DEEP_COMMON) $(DEEP_PINS) \
	  $(DEEP_LAYOUT_DIR)/final.stamp $(DEEP_GDS_DIR)/gds.stamp -- \
	  sh -c 'mkdir -p $(DEEP_VIEWS_DIR)/logs && for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    $(DEEP_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(DEEP_VIEWS_DIR)) \
	      $(PNR_RUN) flow/views.tcl > $(DEEP_VIEWS_DIR)/logs/$${mode}_$${corner}.log 2>&1 \
	      || { tail -30 $(DEEP_VIEWS_DIR)/logs/$${mode}_$${corner}.log; exit 1; }; \
	  done && cp $(DEEP_GDS_DIR)/$(DESIGN).gds $(DEEP_VIEWS_DIR)/$(DESIGN).gds && \
	  cp $(DEEP_PINS) $(DEEP_VIEWS_DIR)/$(DESIGN).pins && rm -rf $(DEEP_VIEWS_DIR)/work && \
	  python3 scripts/check_views.py --views $(DEEP_VIEWS_DIR) --design $(DESIGN) --pin-edges'

# The pin-edge check must reject a pin file with two south pins swapped and one with a group on the wrong edge.
check-views-deep-selftest: views-deep
	scripts/check_pin_edges_selftest.sh $(DEEP_VIEWS_DIR)/$(DESIGN).lef $(DEEP_PINS) $(DEEP_DIR)/views_selftest
