# REVISION B SOURCES, SYNTHESIS AND PROOFS
# Each ECO's patch goes onto a copy of the revision before it. The copy is synthesized as well: its netlist names
# the new registers for the proofs and is the reference of the sign-off's equivalence check.
ECO_B_SRC := $(ECO_B_DIR)/src
REVB_SRC := $(REVB_DIR)/src
SOURCE_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py) design.json scripts/eco_source.py

.PHONY: ecob-source revb-source eco-b-equiv eco-a-equiv

$(ECO_B_SRC)/source.stamp: FORCE
	@$(STAMP) $@ $(SOURCE_FILES) eco/eco_b.patch -- \
	  python3 scripts/eco_source.py --base . --patch eco/eco_b.patch --out $(ECO_B_SRC)

$(REVB_SRC)/source.stamp: $(ECO_B_SRC)/source.stamp FORCE
	@$(STAMP) $@ $(ECO_B_SRC)/source.stamp eco/eco_a.patch -- \
	  python3 scripts/eco_source.py --base $(ECO_B_SRC) --patch eco/eco_a.patch --out $(REVB_SRC)

ecob-source: $(ECO_B_SRC)/source.stamp
revb-source: $(REVB_SRC)/source.stamp

define eco_synth
$(1)/synth/synth.stamp: $(1)/src/source.stamp FORCE
	@$$(STAMP) $$@ $(1)/src/source.stamp tools/synth.tcl tools/tools.mk constraints/func.sdc -- \
	  sh -c 'mkdir -p $(1)/synth && RTL_FILES="$$$$(cat $(1)/src/rtl_files.txt)" SYNTH_DIR=$(1)/synth \
	    $$(SYNTH_RUN) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }'
endef

$(eval $(call eco_synth,$(ECO_B_DIR)))
$(eval $(call eco_synth,$(REVB_DIR)))

# EDITS
# The control nets are found by function in the netlist of the start layout.
$(ECO_B_DIR)/edits.tcl: $(REVA_NEEDS) scripts/eco_b.py scripts/eco_edits.py scripts/eco_netlist.py
	mkdir -p $(ECO_B_DIR)
	python3 scripts/eco_b.py --netlist $(REVA_LAYOUT)/$(DESIGN).v --liberty $(STDCELL_SLOW_LIB) --out $@

$(REVB_DIR)/edits.tcl: $(ECO_B_DIR)/eco.stamp scripts/eco_a.py scripts/eco_edits.py scripts/eco_netlist.py
	mkdir -p $(REVB_DIR)
	python3 scripts/eco_a.py --netlist $(ECO_B_DIR)/$(DESIGN).v --liberty $(STDCELL_SLOW_LIB) --out $@

# PROOFS
# Each stage's netlist against the RTL patched up to it, with the patched synthesis's register record as hints.
eco-b-equiv: $(ECO_B_DIR)/eco.stamp $(ECO_B_DIR)/synth/synth.stamp
	RTL_FILES="$$(cat $(ECO_B_SRC)/rtl_files.txt)" SYNTH_DIR=$(ECO_B_DIR)/synth \
	  $(EQUIV_RUN) $(abspath $(ECO_B_DIR)/equiv) $(abspath $(ECO_B_DIR)/$(DESIGN).v)

eco-a-equiv: $(REVB_DIR)/eco.stamp $(REVB_DIR)/synth/synth.stamp
	RTL_FILES="$$(cat $(REVB_SRC)/rtl_files.txt)" SYNTH_DIR=$(REVB_DIR)/synth \
	  $(EQUIV_RUN) $(abspath $(REVB_DIR)/equiv) $(abspath $(REVB_DIR)/$(DESIGN).v)

# CHECKS OF THE ECO REVISIONS
# Macro placement and the whole supply grid below TopVia1 against revision A, the floorplan and scan targets, scan
# shift and the reset X check on the final netlist, and the proofs of the stages that made the revision.
define eco_checks
.PHONY: $(1)
$(1): $(2)/eco.stamp
	status=0; \
	python3 scripts/check_floorplan.py --floorplan $$(LAYOUT_DIR)/scan_swap.def --placed $(2)/$$(DESIGN).def \
	  --reference $$(REVA_LAYOUT)/$$(DESIGN).def || status=1; \
	$$(MAKE) scan-sim xcheck NETLIST=$(2)/$$(DESIGN).v NETSIM_DIR=$$(BUILD)/netsim/$(3) || status=1; \
	$$(MAKE) $(4) || status=1; \
	exit $$$$status
endef

$(eval $(call eco_checks,check-ecob,$(ECO_B_DIR),ecob,eco-b-equiv))
$(eval $(call eco_checks,check-revb,$(REVB_DIR),revb,eco-b-equiv eco-a-equiv))
