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

gds-revb: $(REVB_GDS_DIR)/gds.stamp
$(REVB_GDS_DIR)/gds.stamp: $(REVB_DIR)/eco.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(REVB_DIR)/eco.stamp -- \
	  sh -c 'mkdir -p $(REVB_GDS_DIR) && $(PYTHON_EXE) scripts/stream_gds.py --def $(REVB_DIR)/$(DESIGN).def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(PLATFORM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	    --out $(REVB_GDS_DIR)/$(DESIGN).gds > $(REVB_GDS_DIR)/stream.log 2>&1 || { tail -20 $(REVB_GDS_DIR)/stream.log; exit 1; }'

# REVISION B VIEWS
# The same views as revision A's, written from revision B's final layout.
REVB_VIEWS_DIR := $(REVB_DIR)/views

.PHONY: views-revb
views-revb: $(REVB_VIEWS_DIR)/views.stamp
$(REVB_VIEWS_DIR)/views.stamp: $(REVB_DIR)/eco.stamp $(REVB_GDS_DIR)/gds.stamp FORCE
	@$(STAMP) $@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $(FLOW_COMMON) $(REVB_DIR)/eco.stamp $(REVB_GDS_DIR)/gds.stamp -- \
	  sh -c 'mkdir -p $(REVB_VIEWS_DIR)/logs && for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    FLOW_BUILD=$(abspath $(REVB_DIR)) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(REVB_VIEWS_DIR)) \
	      $(PNR_RUN) flow/views.tcl > $(REVB_VIEWS_DIR)/logs/$${mode}_$${corner}.log 2>&1 \
	      || { tail -30 $(REVB_VIEWS_DIR)/logs/$${mode}_$${corner}.log; exit 1; }; \
	  done && cp $(REVB_GDS_DIR)/$(DESIGN).gds $(REVB_VIEWS_DIR)/$(DESIGN).gds && cp flow/$(DESIGN).pins $(REVB_VIEWS_DIR)/ && \
	  rm -rf $(REVB_VIEWS_DIR)/work && \
	  python3 scripts/check_views.py --views $(REVB_VIEWS_DIR) --design $(DESIGN)'
