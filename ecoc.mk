# ECO C
# Overrun flags in STATUS [27:24] and ID 0x5452_4402 on the low-power stepping, as a metal-only change. The patch goes
# onto the stepping's copy, after the low-power patch, and the copy is synthesized like the stepping's, so that its
# netlist names the new registers and can be compared with the stepping's. The Makefile includes this file after lp.mk.
ECOC_DIR := $(BUILD)/lp_ecoc
ECOC_SRC := $(ECOC_DIR)/src
ECOC_PATCH := eco/eco_c.patch
ECOC_SYNTH_DIR := $(ECOC_DIR)/synth

.PHONY: ecoc-source ecoc-synth

# SOURCES
$(ECOC_SRC)/source.stamp: $(LP_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(LP_SRC)/source.stamp $(ECOC_PATCH) -- \
	  python3 scripts/eco_source.py --base $(LP_SRC) --patch $(ECOC_PATCH) --out $(ECOC_SRC)

ecoc-source: $(ECOC_SRC)/source.stamp

# SYNTHESIS
$(ECOC_SYNTH_DIR)/synth.stamp: $(ECOC_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(ECOC_SRC)/source.stamp tools/synth.tcl tools/tools.mk constraints/func.sdc ecoc.mk -- \
	  sh -c 'mkdir -p $(ECOC_SYNTH_DIR) && RTL_FILES="$$(cat $(ECOC_SRC)/rtl_files.txt)" SYNTH_DIR=$(ECOC_SYNTH_DIR) \
	    $(SYNTH_RUN) > $(ECOC_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECOC_SYNTH_DIR)/synth.log; exit 1; }'

ecoc-synth: $(ECOC_SYNTH_DIR)/synth.stamp

# CONNECTION LIST
# The list is committed: it is written from the spared base's routed netlist and DEF by scripts/eco_c.py, which finds
# each control net by its function, takes spares from the nearest clusters and checks that every net whose wire is
# made again stays below the held layers. make ecoc-list writes it again into the build folder, and the stage fails
# when the committed list differs.
ECOC_LIST := eco/eco_c.eco
ECOC_LAYOUT_DIR := $(ECOC_DIR)/layout
ECOC_GDS_DIR := $(ECOC_DIR)/gds
ECOC_VIEWS_DIR := $(ECOC_DIR)/views
ECOC_HELD_LAYERS := Via4 Metal5 TopVia1 TopMetal1
ECOC_CHANGED_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
# The spares and ID tie cells that ECO C leaves unused keep their outputs clear, as in the base, for the next change.
ECOC_SPARE_KEEPOUT := {spare_* u_register_file.u_id.*} Metal2
ECOC_LIST_ARGS := --netlist $(LP_LAYOUT_DIR)/$(DESIGN).v --def $(LP_LAYOUT_DIR)/$(DESIGN).def --liberty $(STDCELL_SLOW_LIB) \
  --lef $(TECH_LEF) --avoid eco/eco_c_avoid.txt

.PHONY: ecoc-list lp-ecoc-route gds-lp-ecoc check-lp-ecoc equiv-lp-ecoc views-lp-ecoc check-lp-ecoc-spare-access

$(ECOC_DIR)/eco_c.eco: $(LP_LAYOUT_DIR)/final.stamp scripts/eco_c.py scripts/eco_edits.py scripts/eco_netlist.py eco/eco_c_avoid.txt \
  scripts/def_wiring.py scripts/hold_nets.py
	mkdir -p $(ECOC_DIR)
	python3 scripts/eco_c.py $(ECOC_LIST_ARGS) --out $@

ecoc-list: $(ECOC_DIR)/eco_c.eco
	@cmp -s $(ECOC_LIST) $< && echo "PASS $(ECOC_LIST) is what scripts/eco_c.py writes from the spared base" \
	  || { diff $(ECOC_LIST) $< | head -20; echo "FAIL $(ECOC_LIST) differs from what scripts/eco_c.py writes"; exit 1; }

# STAGE
# The metal-only stage on the spared base's routed layout: connections and wires only, below the held layers.
$(ECOC_LAYOUT_DIR)/eco.stamp: $(LP_LAYOUT_DIR)/final.stamp ecoc-list FORCE
	@$(STAMP) $@ $(METAL_ECO_FLOW) $(ECOC_LIST) $(LP_LAYOUT_DIR)/final.stamp ecoc.mk -- \
	  sh -c 'mkdir -p $(ECOC_LAYOUT_DIR) && ECO_START=$(abspath $(LP_LAYOUT_DIR))/$(DESIGN).odb \
	    ECO_CONNECTIONS=$(abspath $(ECOC_LIST)) ECO_NAME=eco_c ECO_HELD_LAYERS="$(ECOC_HELD_LAYERS)" \
	    ECO_SPARE_KEEPOUT="$(ECOC_SPARE_KEEPOUT)" \
	    FLOW_BUILD=$(abspath $(ECOC_LAYOUT_DIR)) $(PNR_RUN) flow/eco_metal.tcl > $(ECOC_LAYOUT_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECOC_LAYOUT_DIR)/eco.log; exit 1; }'

lp-ecoc-route: $(ECOC_LAYOUT_DIR)/eco.stamp

# GDS
# The ECO's DEF is streamed like the base's, and the two GDS are compared layer by layer: only Metal1 to Metal4 and
# Via1 to Via3 may differ.
gds-lp-ecoc: $(ECOC_GDS_DIR)/gds.stamp
$(ECOC_GDS_DIR)/gds.stamp: $(ECOC_LAYOUT_DIR)/eco.stamp $(LP_GDS_DIR)/gds.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py scripts/compare_gds.py $(ECOC_LAYOUT_DIR)/eco.stamp $(LP_GDS_DIR)/gds.stamp -- \
	  sh -c 'mkdir -p $(ECOC_GDS_DIR) && $(PYTHON_EXE) scripts/stream_gds.py --def $(ECOC_LAYOUT_DIR)/$(DESIGN).def \
	    --top $(DESIGN) $(METAL_ECO_VIEWS) --out $(ECOC_GDS_DIR)/$(DESIGN).gds > $(ECOC_GDS_DIR)/stream.log 2>&1 \
	    || { tail -20 $(ECOC_GDS_DIR)/stream.log; exit 1; }; \
	  $(PYTHON_EXE) scripts/compare_gds.py --start $(LP_GDS_DIR)/$(DESIGN).gds --result $(ECOC_GDS_DIR)/$(DESIGN).gds \
	    --top $(DESIGN) --allowed $(ECOC_CHANGED_LAYERS) --report $(ECOC_GDS_DIR)/layers.rpt'

# CHECKS
# The final netlist against ECO C's patched RTL, scan shift through every chain and the reset X check on it, the gated
# tree and the spare leaf slots on its layout.
equiv-lp-ecoc: $(ECOC_LAYOUT_DIR)/eco.stamp $(ECOC_SYNTH_DIR)/synth.stamp
	RTL_FILES="$$(cat $(ECOC_SRC)/rtl_files.txt)" SYNTH_DIR=$(ECOC_SYNTH_DIR) \
	  $(EQUIV_RUN) $(abspath $(ECOC_DIR)/equiv) $(abspath $(ECOC_LAYOUT_DIR)/$(DESIGN).v)

check-lp-ecoc: $(ECOC_GDS_DIR)/gds.stamp $(COMPACT_LAYOUT_DIR)/final.stamp
	status=0; \
	python3 scripts/check_floorplan.py $(LP_FLOORPLAN_ARGS) --placed $(ECOC_LAYOUT_DIR)/$(DESIGN).def \
	  --reference-straps $(COMPACT_LAYOUT_DIR)/$(DESIGN).def || status=1; \
	CHECK_DB=$(ECOC_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" \
	  $(PNR_RUN) scripts/spare_slots.tcl > $(ECOC_LAYOUT_DIR)/check_spare_slots.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)|rror" $(ECOC_LAYOUT_DIR)/check_spare_slots.log; \
	limit=$$(sed -n 's/^MEASURED register clock spread \([0-9.]*\) ns.*/\1/p' $(COMPACT_LAYOUT_DIR)/check_gate_tree.log); \
	CHECK_DB=$(ECOC_LAYOUT_DIR)/$(DESIGN).odb FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" SPREAD_LIMIT=$${limit:-0} \
	  $(PNR_RUN) scripts/gate_tree.tcl > $(ECOC_LAYOUT_DIR)/check_gate_tree.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|registers|free-running)|rror" $(ECOC_LAYOUT_DIR)/check_gate_tree.log; \
	$(MAKE) scan-sim xcheck NETLIST=$(ECOC_LAYOUT_DIR)/$(DESIGN).v NETSIM_DIR=$(BUILD)/netsim/lp_ecoc || status=1; \
	$(MAKE) check-lp-ecoc-spare-access || status=1; \
	$(MAKE) equiv-lp-ecoc || status=1; \
	exit $$status

# The spare access check on ECO C's routed layout, for the spares that it leaves unused: the next metal-only change
# starts from this metal.
check-lp-ecoc-spare-access: $(ECOC_LAYOUT_DIR)/eco.stamp
	CHECK_DB=$(ECOC_LAYOUT_DIR)/$(DESIGN).odb SPARE_SKIP_USED=1 SPARE_ACCESS_DIR=$(ECOC_LAYOUT_DIR)/spare_access \
	  FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" $(PNR_RUN) scripts/spare_access.tcl \
	  > $(ECOC_LAYOUT_DIR)/check_spare_access.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|cluster|failed|spares)|rror" $(ECOC_LAYOUT_DIR)/check_spare_access.log; exit $$status

# HAND-OFF VIEWS
# The same views as the stepping's, from the ECO's layout; the abstract's pins must repeat the compact derivative's.
views-lp-ecoc: $(ECOC_VIEWS_DIR)/views.stamp
$(ECOC_VIEWS_DIR)/views.stamp: $(ECOC_LAYOUT_DIR)/eco.stamp $(ECOC_GDS_DIR)/gds.stamp $(COMPACT_VIEWS_DIR)/views.stamp FORCE
	@$(STAMP) $@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $(LP_COMMON) $(LP_PINS) \
	  $(ECOC_LAYOUT_DIR)/eco.stamp $(ECOC_GDS_DIR)/gds.stamp $(COMPACT_VIEWS_DIR)/views.stamp -- \
	  sh -c 'mkdir -p $(ECOC_VIEWS_DIR)/logs && for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    FLOW_BUILD=$(abspath $(ECOC_LAYOUT_DIR)) FLOW_SETTINGS="$(abspath $(LP_SETTINGS_ALL))" VIEW_MODE=$$mode \
	      VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(ECOC_VIEWS_DIR)) \
	      $(PNR_RUN) flow/views.tcl > $(ECOC_VIEWS_DIR)/logs/$${mode}_$${corner}.log 2>&1 \
	      || { tail -30 $(ECOC_VIEWS_DIR)/logs/$${mode}_$${corner}.log; exit 1; }; \
	  done && cp $(ECOC_GDS_DIR)/$(DESIGN).gds $(ECOC_VIEWS_DIR)/$(DESIGN).gds && \
	  cp $(LP_PINS) $(ECOC_VIEWS_DIR)/$(DESIGN).pins && rm -rf $(ECOC_VIEWS_DIR)/work && \
	  python3 scripts/check_views.py --views $(ECOC_VIEWS_DIR) --design $(DESIGN) --pin-edges \
	    --reference-lef $(COMPACT_VIEWS_DIR)/$(DESIGN).lef'
