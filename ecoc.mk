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
