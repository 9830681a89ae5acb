# LOW-POWER STEPPING
# Revision B's function in the compact derivative's outline and pins, with clock gates and load enables. Its sources
# are revision B's copy with the low-power patch applied, synthesized anew and laid out by the project's stage
# scripts with the compact derivative's settings and then its own. A stage of its own adds the spare cells after
# global placement, and the chains are stitched with them. Everything it builds lies under its own folder. The
# Makefile includes this file after compact.mk.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := lp/lp.patch
LP_DESIGN := $(LP_SRC)/design.json
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_LAYOUT_DIR := $(LP_DIR)/layout
LP_GDS_DIR := $(LP_DIR)/gds
LP_VIEWS_DIR := $(LP_DIR)/views
LP_SETTINGS := flow/settings_lp.tcl
LP_SPARE_SETTINGS := flow/settings_lp_spares.tcl
LP_SETTINGS_ALL := $(COMPACT_SETTINGS) $(LP_SETTINGS) $(LP_SPARE_SETTINGS)
LP_PINS := $(COMPACT_PINS)
LP_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_COMMON := $(FLOW_COMMON) $(LP_SETTINGS_ALL) lp.mk
LP_ENV := FLOW_BUILD=$(abspath $(LP_LAYOUT_DIR)) NETLIST=$(abspath $(LP_NETLIST)) \
  FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))"
LP_FLOORPLAN_ARGS := --floorplan $(LP_LAYOUT_DIR)/scan_swap.def $(foreach file,$(LP_SETTINGS_ALL),--settings $(file)) \
  --pins $(LP_PINS)

.PHONY: lp-source lp-synth lp-floorplan lp-ci-flow lp-place lp-cts lp-global-route lp-route-eco lp-route gds-lp views-lp check-lp \
  check-lp-floorplan check-lp-floorplan-selftest early-lp equiv-lp equiv-lp-placed lp-congestion lp-congestion-first lp-picture \
  lp-unit-picture check-views-lp-selftest check-lp-gate-tree check-lp-spares check-lp-spares-selftest \
  check-lp-spares-placed lp-spare-picture check-lp-spare-access check-lp-spare-access-selftest lp-spare-window \
  check-spare-access-window-selftest

# SOURCES
# The low-power patch goes onto revision B's copy, after ECO A. The copy keeps revision B's cases and its own design
# description, which names the patched files.
$(LP_SRC)/source.stamp: $(REVB_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(REVB_SRC)/source.stamp $(LP_PATCH) -- \
	  python3 scripts/eco_source.py --base $(REVB_SRC) --patch $(LP_PATCH) --out $(LP_SRC)

lp-source: $(LP_SRC)/source.stamp

# SYNTHESIS
$(LP_SYNTH_DIR)/synth.stamp: $(LP_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(LP_SRC)/source.stamp tools/synth.tcl tools/tools.mk constraints/func.sdc lp.mk -- \
	  sh -c 'mkdir -p $(LP_SYNTH_DIR) && RTL_FILES="$$(cat $(LP_SRC)/rtl_files.txt)" SYNTH_DIR=$(LP_SYNTH_DIR) \
	    $(SYNTH_RUN) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1; }'

lp-synth: $(LP_SYNTH_DIR)/synth.stamp

# LAYOUT STAGES
define lp_stage
$(LP_LAYOUT_DIR)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(LP_COMMON) $(2) $(3) -- \
	  sh -c 'mkdir -p $(LP_LAYOUT_DIR) && $(LP_ENV) $$(PNR_RUN) flow/$(1).tcl > $(LP_LAYOUT_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LP_LAYOUT_DIR)/$(1).log; exit 1; }'
endef

$(eval $(call lp_stage,floorplan,$(LP_SYNTH_DIR)/synth.stamp,$(LP_PINS)))
$(eval $(call lp_stage,scan_swap,$(LP_LAYOUT_DIR)/floorplan.stamp))
$(eval $(call lp_stage,pdn,$(LP_LAYOUT_DIR)/scan_swap.stamp))
$(eval $(call lp_stage,global_place,$(LP_LAYOUT_DIR)/pdn.stamp))
$(eval $(call lp_stage,spares,$(LP_LAYOUT_DIR)/global_place.stamp))
$(eval $(call lp_stage,scan_stitch,$(LP_LAYOUT_DIR)/spares.stamp))
$(eval $(call lp_stage,detail_place,$(LP_LAYOUT_DIR)/scan_stitch.stamp))
$(eval $(call lp_stage,cts,$(LP_LAYOUT_DIR)/detail_place.stamp))
$(eval $(call lp_stage,global_route,$(LP_LAYOUT_DIR)/cts.stamp))
$(eval $(call lp_stage,detail_route,$(LP_LAYOUT_DIR)/global_route.stamp))

# The detailed route's layout goes through the ECO stage with the edits of lp/route_eco.tcl and a shift-mode repair
# (eco_shift_margin), and the final stage writes out its result (final_start).
LP_ROUTE_ECO_DIR := $(LP_LAYOUT_DIR)/route_eco
$(LP_LAYOUT_DIR)/route_eco.stamp: $(LP_LAYOUT_DIR)/detail_route.stamp FORCE
	@$(STAMP) $@ flow/eco.tcl scripts/eco_record.py lp/route_eco.tcl $(LP_COMMON) $(LP_LAYOUT_DIR)/detail_route.stamp -- \
	  sh -c 'mkdir -p $(LP_ROUTE_ECO_DIR) && FLOW_BUILD=$(abspath $(LP_ROUTE_ECO_DIR)) \
	    FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" ECO_START=$(abspath $(LP_LAYOUT_DIR))/detail_route.odb \
	    ECO_EDITS=$(abspath lp/route_eco.tcl) ECO_NAME=route_eco $(PNR_RUN) flow/eco.tcl > $(LP_LAYOUT_DIR)/route_eco.log 2>&1 \
	    || { tail -30 $(LP_LAYOUT_DIR)/route_eco.log; exit 1; }; \
	  cp $(LP_ROUTE_ECO_DIR)/$(DESIGN).odb $(LP_LAYOUT_DIR)/route_eco.odb && \
	  cp $(LP_ROUTE_ECO_DIR)/$(DESIGN).def $(LP_LAYOUT_DIR)/route_eco.def && \
	  python3 scripts/eco_record.py --start $(LP_LAYOUT_DIR)/detail_route.def --result $(LP_LAYOUT_DIR)/route_eco.def \
	    --title "Route ECO against the detailed route" --rst $(LP_ROUTE_ECO_DIR)/record.rst \
	    --json $(LP_ROUTE_ECO_DIR)/record.json'

$(eval $(call lp_stage,final,$(LP_LAYOUT_DIR)/route_eco.stamp))

lp-floorplan: $(LP_LAYOUT_DIR)/pdn.stamp
lp-ci-flow: $(LP_LAYOUT_DIR)/scan_stitch.stamp
lp-place: $(LP_LAYOUT_DIR)/detail_place.stamp
lp-cts: $(LP_LAYOUT_DIR)/cts.stamp
lp-global-route: $(LP_LAYOUT_DIR)/global_route.stamp
lp-route-eco: $(LP_LAYOUT_DIR)/route_eco.stamp
lp-route: $(LP_LAYOUT_DIR)/final.stamp

# GDS
gds-lp: $(LP_GDS_DIR)/gds.stamp
$(LP_GDS_DIR)/gds.stamp: $(LP_LAYOUT_DIR)/final.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(LP_LAYOUT_DIR)/final.stamp -- \
	  sh -c 'mkdir -p $(LP_GDS_DIR) && $(PYTHON_EXE) scripts/stream_gds.py --def $(LP_LAYOUT_DIR)/$(DESIGN).def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(SRAM_GDS) \
	    --out $(LP_GDS_DIR)/$(DESIGN).gds > $(LP_GDS_DIR)/stream.log 2>&1 || { tail -20 $(LP_GDS_DIR)/stream.log; exit 1; }'

# CONGESTION AND PICTURES
lp-congestion: $(LP_LAYOUT_DIR)/global_route.stamp
	python3 scripts/congestion_map.py $(LP_LAYOUT_DIR)/reports/global_route_congestion.rpt \
	  --def $(LP_LAYOUT_DIR)/global_route.def --lef $(SRAM_LEF) --log $(LP_LAYOUT_DIR)/global_route.log

# The first global route of the tree stage's layout, before repair moves a cell, counted at revision A's adjustments
# like the stage's own report, and each net's guides for the demand by kind of net.
lp-congestion-first: $(LP_LAYOUT_DIR)/cts.stamp
	$(LP_ENV) PROBE_GUIDES=$(abspath $(LP_LAYOUT_DIR))/reports/congestion_probe.guide $(PNR_RUN) flow/congestion_probe.tcl \
	  > $(LP_LAYOUT_DIR)/congestion_probe.log 2>&1 || { tail -20 $(LP_LAYOUT_DIR)/congestion_probe.log; exit 1; }
	python3 scripts/congestion_map.py $(LP_LAYOUT_DIR)/reports/congestion_probe.rpt \
	  --def $(LP_LAYOUT_DIR)/cts.def --lef $(SRAM_LEF) --log $(LP_LAYOUT_DIR)/congestion_probe.log
	python3 scripts/channel_demand.py $(LP_LAYOUT_DIR)/reports/congestion_probe.guide --def $(LP_LAYOUT_DIR)/cts.def \
	  --lef $(SRAM_LEF)

lp-picture: $(LP_LAYOUT_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen DEF=$(LP_LAYOUT_DIR)/$(DESIGN).def PNG=$(LP_LAYOUT_DIR)/layout.png WIDTH=1200 \
	  openroad -gui -no_init -exit scripts/picture.tcl > $(LP_LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LP_LAYOUT_DIR)/picture.log; exit 1; }
	convert $(LP_LAYOUT_DIR)/layout.png -colors 64 PNG8:doc/layout_lp.png

lp-unit-picture: $(LP_LAYOUT_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen DEF=$(LP_LAYOUT_DIR)/$(DESIGN).def PNG=$(LP_LAYOUT_DIR)/placement_units.png WIDTH=1500 \
	  openroad -gui -no_init -exit scripts/unit_picture.tcl > $(LP_LAYOUT_DIR)/unit_picture.log 2>&1 \
	  || { tail -20 $(LP_LAYOUT_DIR)/unit_picture.log; exit 1; }
	convert $(LP_LAYOUT_DIR)/placement_units.png -dither None -colors 64 PNG8:doc/placement_units_lp.png

lp-spare-picture: $(LP_LAYOUT_DIR)/final.stamp
	QT_QPA_PLATFORM=offscreen DEF=$(LP_LAYOUT_DIR)/$(DESIGN).def PNG=$(LP_LAYOUT_DIR)/spares.png WIDTH=1200 \
	  openroad -gui -no_init -exit scripts/spare_picture.tcl > $(LP_LAYOUT_DIR)/spare_picture.log 2>&1 \
	  || { tail -20 $(LP_LAYOUT_DIR)/spare_picture.log; exit 1; }
	convert $(LP_LAYOUT_DIR)/spares.png -colors 16 PNG8:doc/spares_lp.png

# CHECKS
early-lp: lp-ci-flow lp-source
	signoff run signoff/$(DESIGN)_lp.toml -D build=$(BUILD) --early $(LP_LAYOUT_DIR)/scan_stitch.def \
	  --out $(SIGNOFF_DIR)/early-lp

check-lp-floorplan: lp-ci-flow
	python3 scripts/check_floorplan.py $(LP_FLOORPLAN_ARGS) --placed $(LP_LAYOUT_DIR)/scan_stitch.def

check-lp-floorplan-selftest: lp-ci-flow
	scripts/check_floorplan_selftest.sh $(LP_LAYOUT_DIR)/scan_swap.def $(LP_LAYOUT_DIR)/scan_stitch.def \
	  $(LP_LAYOUT_DIR)/selftest $(foreach file,$(LP_SETTINGS_ALL),--settings $(file)) --pins $(LP_PINS)

# The placed and the final netlists against the patched RTL, with the stepping's synthesis record as hints.
equiv-lp-placed: $(LP_LAYOUT_DIR)/scan_stitch.stamp $(LP_SYNTH_DIR)/synth.stamp
	RTL_FILES="$$(cat $(LP_SRC)/rtl_files.txt)" SYNTH_DIR=$(LP_SYNTH_DIR) \
	  $(EQUIV_RUN) $(abspath $(LP_DIR)/equiv_placed) $(abspath $(LP_LAYOUT_DIR)/scan_stitch.v)

equiv-lp: $(LP_LAYOUT_DIR)/final.stamp $(LP_SYNTH_DIR)/synth.stamp
	RTL_FILES="$$(cat $(LP_SRC)/rtl_files.txt)" SYNTH_DIR=$(LP_SYNTH_DIR) \
	  $(EQUIV_RUN) $(abspath $(LP_DIR)/equiv) $(abspath $(LP_LAYOUT_DIR)/$(DESIGN).v)

# The floorplan and scan targets on the routed layout, with the macros and the TopMetal1 straps held to the compact
# derivative's layout, the SRAM clock offsets and spare leaf slots, the gated tree, the spare cells, scan shift and
# the reset X check on the final netlist, and the proof.
check-lp: $(LP_LAYOUT_DIR)/final.stamp $(COMPACT_LAYOUT_DIR)/final.stamp
	status=0; \
	python3 scripts/check_floorplan.py $(LP_FLOORPLAN_ARGS) --placed $(LP_LAYOUT_DIR)/$(DESIGN).def \
	  --reference-straps $(COMPACT_LAYOUT_DIR)/$(DESIGN).def || status=1; \
	$(MAKE) check-lp-floorplan-selftest || status=1; \
	for check in sram_clock spare_slots; do \
	  CHECK_DB=$(LP_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	    $(PNR_RUN) scripts/$$check.tcl > $(LP_LAYOUT_DIR)/check_$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|rror" $(LP_LAYOUT_DIR)/check_$$check.log; \
	done; \
	$(MAKE) check-lp-gate-tree || status=1; \
	$(MAKE) check-lp-spares check-lp-spares-selftest || status=1; \
	$(MAKE) check-lp-spare-access check-lp-spare-access-selftest || status=1; \
	$(MAKE) scan-sim xcheck NETLIST=$(LP_LAYOUT_DIR)/$(DESIGN).v NETSIM_DIR=$(BUILD)/netsim/lp || status=1; \
	$(MAKE) equiv-lp || status=1; \
	exit $$status

# The gated subtrees against the compact derivative's tree: the registers' clock arrivals at slow may spread no wider
# than the compact derivative's, and each gate's lead and insertion delay are listed.
check-lp-gate-tree: $(LP_LAYOUT_DIR)/final.stamp $(COMPACT_LAYOUT_DIR)/final.stamp
	CHECK_DB=$(COMPACT_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(COMPACT_SETTINGS))" SPREAD_LIMIT=none \
	  $(PNR_RUN) scripts/gate_tree.tcl > $(COMPACT_LAYOUT_DIR)/check_gate_tree.log 2>&1 \
	  || { tail -5 $(COMPACT_LAYOUT_DIR)/check_gate_tree.log; exit 1; }
	limit=$$(sed -n 's/^MEASURED register clock spread \([0-9.]*\) ns.*/\1/p' $(COMPACT_LAYOUT_DIR)/check_gate_tree.log); \
	[ -n "$$limit" ] || { echo "FAIL no spread measured on the compact derivative"; exit 1; }; \
	CHECK_DB=$(LP_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" SPREAD_LIMIT=$$limit \
	  $(PNR_RUN) scripts/gate_tree.tcl > $(LP_LAYOUT_DIR)/check_gate_tree.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|registers|free-running)|rror" $(LP_LAYOUT_DIR)/check_gate_tree.log; exit $$status

# Every spare of the settings by type and cluster on the routed layout, tied, clocked, reset and stitched as the
# spares stage left it, each register group's distance to its nearest full cluster, and the ID tie pairs. The
# self-test removes one spare, moves one spare's input off its tie cell and, where the layout has ID tie pairs,
# moves one tie-low cell a site away.
check-lp-spares: $(LP_LAYOUT_DIR)/final.stamp
	CHECK_DB=$(LP_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  $(PNR_RUN) scripts/spare_cells.tcl > $(LP_LAYOUT_DIR)/check_spare_cells.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|cluster|group|spares by|cells|ID)|rror" $(LP_LAYOUT_DIR)/check_spare_cells.log; exit $$status

# The same on the stitched layout of the CI flow, before the tree: the spare flops then hang on the clk port's net.
check-lp-spares-placed: lp-ci-flow
	CHECK_DB=$(LP_LAYOUT_DIR)/scan_stitch.odb SPARE_BEFORE_TREE=1 FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  $(PNR_RUN) scripts/spare_cells.tcl > $(LP_LAYOUT_DIR)/check_spare_cells_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|cluster|group|spares by|cells|ID)|rror" $(LP_LAYOUT_DIR)/check_spare_cells_placed.log; exit $$status

check-lp-spares-selftest: $(LP_LAYOUT_DIR)/final.stamp
	PNR_RUN="$(PNR_RUN)" FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  scripts/spare_cells_selftest.sh $(LP_LAYOUT_DIR)/$(DESIGN).odb $(LP_LAYOUT_DIR)/spare_selftest

# Every spare's tie inputs and open outputs routed on the metal-only stage's layers, with every other net held as
# special wiring and only the spare's own tie nets set free: a pin without an access point fails, and so does an
# input on a tie net with wire on a held layer. The self-test covers one spare's output, then one spare's input,
# with a Metal2 patch of another net in copies of the DEF.
check-lp-spare-access: $(LP_LAYOUT_DIR)/final.stamp
	CHECK_DB=$(LP_LAYOUT_DIR)/$(DESIGN).odb SPARE_ACCESS_DIR=$(LP_LAYOUT_DIR)/spare_access \
	  FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" $(PNR_RUN) scripts/spare_access.tcl \
	  > $(LP_LAYOUT_DIR)/check_spare_access.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|cluster|failed|spares)|rror" $(LP_LAYOUT_DIR)/check_spare_access.log; exit $$status

check-lp-spare-access-selftest: $(LP_LAYOUT_DIR)/final.stamp
	PNR_RUN="$(PNR_RUN)" FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  scripts/spare_access_selftest.sh $(LP_LAYOUT_DIR)/$(DESIGN).def $(LP_LAYOUT_DIR)/spare_access_selftest

# The committed window around the west_1 cluster, on which the check and its self-test run in seconds without the
# routed base, for CI. make lp-spare-window writes it again from the routed base into the build folder and fails when
# the committed window differs.
SPARE_WINDOW := lp/spare_window_west_1.def

$(LP_DIR)/spare_window_west_1.def: $(LP_LAYOUT_DIR)/final.stamp scripts/spare_window.py scripts/def_wiring.py \
  scripts/hold_nets.py
	python3 scripts/spare_window.py --def $(LP_LAYOUT_DIR)/$(DESIGN).def --lef $(TECH_LEF) --cells $(STDCELL_LEF) \
	  --cluster west_1 --out $@

lp-spare-window: $(LP_DIR)/spare_window_west_1.def
	@cmp -s $(SPARE_WINDOW) $< && echo "PASS $(SPARE_WINDOW) is what scripts/spare_window.py writes from the spared base" \
	  || { echo "FAIL $(SPARE_WINDOW) differs from what scripts/spare_window.py writes"; exit 1; }

check-spare-access-window-selftest:
	PNR_RUN="$(PNR_RUN)" FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  scripts/spare_access_selftest.sh $(SPARE_WINDOW) $(BUILD)/spare_window_selftest

# HAND-OFF VIEWS
# The same views as the compact derivative's. The abstract's pins must repeat the compact derivative's, and stand on
# the pin file's edges in its order.
views-lp: $(LP_VIEWS_DIR)/views.stamp
$(LP_VIEWS_DIR)/views.stamp: $(LP_LAYOUT_DIR)/final.stamp $(LP_GDS_DIR)/gds.stamp $(COMPACT_VIEWS_DIR)/views.stamp FORCE
	@$(STAMP) $@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $(LP_COMMON) $(LP_PINS) \
	  $(LP_LAYOUT_DIR)/final.stamp $(LP_GDS_DIR)/gds.stamp $(COMPACT_VIEWS_DIR)/views.stamp -- \
	  sh -c 'mkdir -p $(LP_VIEWS_DIR)/logs && for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    $(LP_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(LP_VIEWS_DIR)) \
	      $(PNR_RUN) flow/views.tcl > $(LP_VIEWS_DIR)/logs/$${mode}_$${corner}.log 2>&1 \
	      || { tail -30 $(LP_VIEWS_DIR)/logs/$${mode}_$${corner}.log; exit 1; }; \
	  done && cp $(LP_GDS_DIR)/$(DESIGN).gds $(LP_VIEWS_DIR)/$(DESIGN).gds && \
	  cp $(LP_PINS) $(LP_VIEWS_DIR)/$(DESIGN).pins && rm -rf $(LP_VIEWS_DIR)/work && \
	  python3 scripts/check_views.py --views $(LP_VIEWS_DIR) --design $(DESIGN) --pin-edges \
	    --reference-lef $(COMPACT_VIEWS_DIR)/$(DESIGN).lef'

# The abstract pin comparison must reject a copy of the compact derivative's abstract with one pin rectangle moved,
# one pin left out and one pin turned around.
check-views-lp-selftest: views-lp
	scripts/check_views_selftest.sh $(COMPACT_VIEWS_DIR)/$(DESIGN).lef $(LP_DIR)/views_selftest

# GATE ACTIVITY
# The stepping's clock gates on its RTL, before layout (power.mk).
.PHONY: gate-activity-lp
gate-activity-lp: $(LP_SYNTH_DIR)/synth.stamp
	$(call gate_activity,$(LP_DESIGN),$(LP_NETLIST),$(LP_DIR)/gate_activity)

# SURVIVING MUTANT
# The one mutant that the sign-off's mutant check leaves undecided (the input register's enable against marks
# 8'hA8) proved to change no output, with the relation that the proof needs. Not part of CI or make signoff.
.PHONY: mutant-proof-lp
mutant-proof-lp: lp-source
	tools/mutant_equiv.sh --relation tools/mutant_relations/beat_enable_idle_mark.lec $(LP_SRC)/rtl_files.txt \
	  $(LP_SRC)/rtl/trace_decoder.sv:68 "{BEATS{MARK_IDLE}}" "8'hA8" $(LP_DIR)/mutant_proof

# The control mutant that sign-off leaves as a survivor in the stepping and ECO C (frame_ignored never reset), proved
# on the register ring with its three ring_clk gates, with the ring reset free after the first reset. Both copies
# are proved and any verdict but equivalent fails. Not part of CI or make signoff.
RING_UNIT := lp/register_ring_unit.sv
RING_PROOF_DIR := $(LP_DIR)/mutant_ring
RING_PROOF_ARGS := --top register_ring_unit --clocks ring_clk --resets "ring_rst_n core_rst_n"
RING_UNIT_FILES := clock_gate.sv sync_2ff.sv reset_sync.sv register_ring.sv

# frame_ignored moves to a flop of its own with no reset, as in sign-off's mutant
RING_UNRESET = $(1)/rtl/register_ring.sv:123 "always_ff" \
  "always_ff @(posedge shift_clk) if (frame_start) frame_ignored <= state != IDLE; always_ff" \
  $(1)/rtl/register_ring.sv:125 "frame_ignored <= 1'b0;" "" \
  $(1)/rtl/register_ring.sv:130 "frame_ignored <= state != IDLE;" ""

define ring_proof
mkdir -p $(2) && echo $(addprefix $(1)/rtl/,$(RING_UNIT_FILES)) $(RING_UNIT) > $(2)/unit_files.txt && \
  tools/mutant_equiv.sh $(RING_PROOF_ARGS) $(2)/unit_files.txt $(3) $(2)/proof
endef

.PHONY: mutant-proof-lp-ring mutant-proof-lp-ring-selftest
mutant-proof-lp-ring: lp-source ecoc-source
	status=0; \
	$(call ring_proof,$(LP_SRC),$(RING_PROOF_DIR)/lp,$(call RING_UNRESET,$(LP_SRC))) || status=1; \
	$(call ring_proof,$(ECOC_SRC),$(RING_PROOF_DIR)/lp_ecoc,$(call RING_UNRESET,$(ECOC_SRC))) || status=1; \
	exit $$status

# Two mutants that change an output must each end not equivalent: frame_ignored held at 0, which takes a frame that
# starts while a response is sent, and a ring reset on the command register, which only a reset after the first
# one shows.
RING_IGNORED_LOW = $(1)/rtl/register_ring.sv:130 "state != IDLE" "1'b0"
RING_COMMAND_RESET = $(1)/rtl/register_ring.sv:145 "posedge command_clk" "posedge command_clk or negedge ring_rst_n" \
  $(1)/rtl/register_ring.sv:146 "{command_write" \
  "if (!ring_rst_n) {command_write, command_address, command_data} <= '0; else {command_write"

mutant-proof-lp-ring-selftest: lp-source
	status=0; \
	$(call ring_proof,$(LP_SRC),$(RING_PROOF_DIR)/selftest_ignored_low,$(call RING_IGNORED_LOW,$(LP_SRC))); \
	[ $$? -eq 1 ] && echo "PASS frame_ignored held at 0 differs" \
	  || { echo "FAIL frame_ignored held at 0 was not found to differ"; status=1; }; \
	$(call ring_proof,$(LP_SRC),$(RING_PROOF_DIR)/selftest_command_reset,$(call RING_COMMAND_RESET,$(LP_SRC))); \
	[ $$? -eq 1 ] && echo "PASS the command register's ring reset differs" \
	  || { echo "FAIL the command register's ring reset was not found to differ"; status=1; }; \
	exit $$status
