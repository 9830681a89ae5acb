# ECO STAGES
# Revision B is revision A's routed layout after ECO B and then ECO A. REVA_LAYOUT on the command line takes
# another start, such as a released layout folder. The Makefile includes this file after its own variables.

ECO_B_DIR := $(BUILD)/eco_b
REVB_DIR := $(BUILD)/revb
REVB_GDS_DIR := $(BUILD)/revb_gds
REVA_LAYOUT ?= $(LAYOUT_DIR)
ECO_B_EDITS ?= $(ECO_B_DIR)/edits.tcl
ECO_A_EDITS ?= $(REVB_DIR)/edits.tcl
ECO_FLOW := flow/eco.tcl scripts/eco_record.py $(FLOW_COMMON)
REVA_NEEDS := $(if $(filter $(LAYOUT_DIR),$(REVA_LAYOUT)),$(LAYOUT_DIR)/final.stamp)

.PHONY: eco-b eco-a gds-revb

# Each stage is keyed by the start layout and its edits, and records what it changed against its start.
define eco_stage
$(1)/eco.stamp: $(4) $(3) FORCE
	@$$(STAMP) $$@ $(ECO_FLOW) $(3) $(2)/$(DESIGN).odb $(2)/$(DESIGN).def -- \
	  sh -c 'mkdir -p $(1) && ECO_START=$(abspath $(2))/$(DESIGN).odb ECO_EDITS=$(abspath $(3)) ECO_NAME=$(5) \
	    FLOW_BUILD=$(abspath $(1)) $$(PNR_RUN) flow/eco.tcl > $(1)/eco.log 2>&1 || { tail -30 $(1)/eco.log; exit 1; }; \
	    python3 scripts/eco_record.py --start $(2)/$(DESIGN).def --result $(1)/$(DESIGN).def --title "$(6)" \
	      --rst $(1)/record.rst --json $(1)/record.json'
endef

$(eval $(call eco_stage,$(ECO_B_DIR),$(REVA_LAYOUT),$(ECO_B_EDITS),$(REVA_NEEDS),eco_b,ECO B against revision A))
$(eval $(call eco_stage,$(REVB_DIR),$(ECO_B_DIR),$(ECO_A_EDITS),$(ECO_B_DIR)/eco.stamp,eco_a,ECO A against ECO B))

eco-b: $(ECO_B_DIR)/eco.stamp

# Revision B against revision A is recorded as well, for the limits on added and moved cells.
eco-a: $(REVB_DIR)/eco.stamp
	python3 scripts/eco_record.py --start $(REVA_LAYOUT)/$(DESIGN).def --result $(REVB_DIR)/$(DESIGN).def \
	  --title "Revision B against revision A" --rst $(REVB_DIR)/record_reva.rst --json $(REVB_DIR)/record_reva.json \
	  --max-cells-added 150 --max-cells-moved 400

# GDS OF EACH ECO REVISION
# A stage's DEF is streamed as written, into a folder of its own, with no layout step in between: the ECO B
# stepping's GDS is then the layout from which revision B's ECO A stage starts.
define eco_gds
$(2)/gds.stamp: $(1)/eco.stamp FORCE
	@$$(STAMP) $$@ scripts/stream_gds.py $(1)/eco.stamp -- \
	  sh -c 'mkdir -p $(2) && $$(PYTHON_EXE) scripts/stream_gds.py --def $(1)/$$(DESIGN).def --top $$(DESIGN) \
	    --lef $$(TECH_LEF) --lef $$(STDCELL_LEF) --lef $$(SRAM_LEF) \
	    --gds $$(PLATFORM)/gds/sg13g2_stdcell.gds --gds $$(SRAM_GDS) \
	    --out $(2)/$$(DESIGN).gds > $(2)/stream.log 2>&1 || { tail -20 $(2)/stream.log; exit 1; }'
endef

ECOB_GDS_DIR := $(BUILD)/ecob_gds
.PHONY: gds-ecob
$(eval $(call eco_gds,$(REVB_DIR),$(REVB_GDS_DIR)))
$(eval $(call eco_gds,$(ECO_B_DIR),$(ECOB_GDS_DIR)))
gds-revb: $(REVB_GDS_DIR)/gds.stamp
gds-ecob: $(ECOB_GDS_DIR)/gds.stamp

# VIEWS OF EACH ECO REVISION
# The same views as revision A's, written from the revision's final layout. The pin file is the one committed file
# that all three revisions hand off, so the view check also compares each ECO revision's abstract pins with
# revision A's.
define eco_views
$(3)/views.stamp: $(1)/eco.stamp $(2)/gds.stamp $(VIEWS_DIR)/views.stamp FORCE
	@$$(STAMP) $$@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $$(FLOW_COMMON) $(1)/eco.stamp $(2)/gds.stamp \
	  $$(VIEWS_DIR)/views.stamp -- \
	  sh -c 'mkdir -p $(3)/logs && for session in $$(VIEW_SESSIONS); do \
	    mode=$$$${session%%:*}; corner=$$$${session#*:}; \
	    FLOW_BUILD=$$(abspath $(1)) VIEW_MODE=$$$$mode VIEW_CORNER=$$$$corner VIEWS_DIR=$$(abspath $(3)) \
	      $$(PNR_RUN) flow/views.tcl > $(3)/logs/$$$${mode}_$$$${corner}.log 2>&1 \
	      || { tail -30 $(3)/logs/$$$${mode}_$$$${corner}.log; exit 1; }; \
	  done && cp $(2)/$$(DESIGN).gds $(3)/$$(DESIGN).gds && cp flow/$$(DESIGN).pins $(3)/ && \
	  rm -rf $(3)/work && \
	  python3 scripts/check_views.py --views $(3) --design $$(DESIGN) --reference-lef $$(VIEWS_DIR)/$$(DESIGN).lef'
endef

REVB_VIEWS_DIR := $(REVB_DIR)/views
ECOB_VIEWS_DIR := $(ECO_B_DIR)/views
.PHONY: views-revb views-ecob
$(eval $(call eco_views,$(REVB_DIR),$(REVB_GDS_DIR),$(REVB_VIEWS_DIR)))
$(eval $(call eco_views,$(ECO_B_DIR),$(ECOB_GDS_DIR),$(ECOB_VIEWS_DIR)))
views-revb: $(REVB_VIEWS_DIR)/views.stamp
views-ecob: $(ECOB_VIEWS_DIR)/views.stamp

# METAL-ONLY ECO
# A connection list applied to a routed layout, whose touched nets alone are routed again below the held layers.
# METAL_ECO_START names the start's .odb, with its .def beside it, and METAL_ECO_LIST the connection list. The GDS of
# the start and of the result are streamed alike and compared layer by layer, and only METAL_ECO_LAYERS may differ.
METAL_ECO_DIR ?= $(BUILD)/eco_metal
METAL_ECO_LIST ?= eco/metal_trial.eco
METAL_ECO_NAME ?= eco_metal
METAL_ECO_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
METAL_ECO_FLOW := flow/eco_metal.tcl scripts/def_wiring.py scripts/hold_nets.py scripts/splice_nets.py scripts/compare_def.py \
  $(FLOW_COMMON)
METAL_ECO_GDS_DIR := $(METAL_ECO_DIR)/gds
METAL_ECO_VIEWS := --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(SRAM_GDS)

.PHONY: eco-metal gds-eco-metal eco-metal-selftest

$(METAL_ECO_DIR)/eco.stamp: FORCE
	@test -n "$(METAL_ECO_START)" || { echo "eco-metal: give METAL_ECO_START, the start layout's .odb"; exit 2; }
	@$(STAMP) $@ $(METAL_ECO_FLOW) $(METAL_ECO_LIST) $(METAL_ECO_START) $(basename $(METAL_ECO_START)).def -- \
	  sh -c 'mkdir -p $(METAL_ECO_DIR) && ECO_START=$(abspath $(METAL_ECO_START)) ECO_CONNECTIONS=$(abspath $(METAL_ECO_LIST)) \
	    ECO_NAME=$(METAL_ECO_NAME) FLOW_BUILD=$(abspath $(METAL_ECO_DIR)) $(PNR_RUN) flow/eco_metal.tcl \
	    > $(METAL_ECO_DIR)/eco.log 2>&1 || { tail -30 $(METAL_ECO_DIR)/eco.log; exit 1; }'

$(METAL_ECO_GDS_DIR)/gds.stamp: $(METAL_ECO_DIR)/eco.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py scripts/compare_gds.py $(METAL_ECO_DIR)/eco.stamp -- \
	  sh -c 'mkdir -p $(METAL_ECO_GDS_DIR) && for side in start $(DESIGN); do \
	    if [ $$side = start ]; then def=$(basename $(METAL_ECO_START)).def; else def=$(METAL_ECO_DIR)/$(DESIGN).def; fi; \
	    $(PYTHON_EXE) scripts/stream_gds.py --def $$def --top $(DESIGN) $(METAL_ECO_VIEWS) --out $(METAL_ECO_GDS_DIR)/$$side.gds \
	      > $(METAL_ECO_GDS_DIR)/stream_$$side.log 2>&1 || { tail -20 $(METAL_ECO_GDS_DIR)/stream_$$side.log; exit 1; }; \
	  done && $(PYTHON_EXE) scripts/compare_gds.py --start $(METAL_ECO_GDS_DIR)/start.gds --result $(METAL_ECO_GDS_DIR)/$(DESIGN).gds \
	    --top $(DESIGN) --allowed $(METAL_ECO_LAYERS) --report $(METAL_ECO_GDS_DIR)/layers.rpt'

eco-metal: $(METAL_ECO_DIR)/eco.stamp
gds-eco-metal: $(METAL_ECO_GDS_DIR)/gds.stamp

# The stage must stop on a touched net with Metal5 wire, and both comparisons must reject a change outside the ECO.
eco-metal-selftest: $(METAL_ECO_GDS_DIR)/gds.stamp
	PNR_RUN="$(PNR_RUN)" scripts/eco_metal_selftest.sh $(METAL_ECO_START) $(METAL_ECO_DIR) $(METAL_ECO_DIR)/selftest
