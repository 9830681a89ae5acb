include tools/tools.mk
-include netsim.mk

DESIGN := trace_decoder
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equiv
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAMP := scripts/if_changed.sh

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export DESIGN_TOP := $(DESIGN)
export RTL_FILES
export SDC_FUNC := constraints/func.sdc
export SYNTH_DIR
export SYNTH_THREADS
export EQUIV_THREADS
export EQUIV_WALL_S
export STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIB := $(PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
export SIGNOFF_SDC_DIR := /opt/signoff
export FLOW_BUILD := $(abspath $(LAYOUT_DIR))
export NETLIST := $(abspath $(NETLIST))

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk Makefile

.PHONY: ci all synth floorplan place ci-flow route-probe early equiv check-floorplan check-floorplan-selftest clean FORCE

all: place

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.stamp
$(SYNTH_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc design.json Makefile -- \
	  sh -c 'mkdir -p $(SYNTH_DIR) && $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'

# LAYOUT STAGES
# Each stage is keyed by its own scripts and the stamp of the stage before it.
define stage
$(LAYOUT_DIR)/$(1).stamp: $(2) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(FLOW_COMMON) $(2) $(3) -- \
	  sh -c 'mkdir -p $(LAYOUT_DIR) && $$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }'
endef

$(eval $(call stage,floorplan,$(SYNTH_DIR)/synth.stamp,flow/$(DESIGN).pins))
$(eval $(call stage,scan_swap,$(LAYOUT_DIR)/floorplan.stamp))
$(eval $(call stage,pdn,$(LAYOUT_DIR)/scan_swap.stamp))
$(eval $(call stage,global_place,$(LAYOUT_DIR)/pdn.stamp))
$(eval $(call stage,scan_stitch,$(LAYOUT_DIR)/global_place.stamp))
$(eval $(call stage,detail_place,$(LAYOUT_DIR)/scan_stitch.stamp))

floorplan: $(LAYOUT_DIR)/pdn.stamp
ci-flow: $(LAYOUT_DIR)/scan_stitch.stamp
place: $(LAYOUT_DIR)/detail_place.stamp

route-probe: place
	$(PNR_RUN) flow/route_probe.tcl > $(LAYOUT_DIR)/route_probe.log 2>&1 || { tail -30 $(LAYOUT_DIR)/route_probe.log; exit 1; }

# CHECKS
early: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/scan_stitch.def

equiv: ci-flow
	$(EQUIV_RUN) $(abspath $(EQUIV_DIR)) $(abspath $(LAYOUT_DIR)/scan_stitch.v)

check-floorplan: ci-flow
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/scan_swap.def --placed $(LAYOUT_DIR)/scan_stitch.def

check-floorplan-selftest: ci-flow
	scripts/check_floorplan_selftest.sh $(LAYOUT_DIR)/scan_swap.def $(LAYOUT_DIR)/scan_stitch.def $(LAYOUT_DIR)/selftest

# LANDING CHECKS
ci:
	scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR)

FORCE:
