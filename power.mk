# BANK ENERGY
# Each configuration's workload run on its final netlist dumps the SRAM pins, and the banks' energy is counted
# over the sign-off file's window beside the sign-off's own figure for each bank. The window and the figure are
# read from the sign-off file's power table merged with the files it includes.
POWER_DIR = $(BUILD)/power

# name:sign-off file:sign-off folder:netlist:design description:macro:folder of the bench run:window. A streaming
# window must match the dump's window flag. The between-burst window must hold no bank clock edge, and its sign-off
# file adds nothing to the banks, which the engine's figure for them must then equal.
POWER_CONFIGS = \
  full:$(DESIGN):full:$(LAYOUT_DIR)/$(DESIGN).v:design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:full:streaming \
  ecob:$(DESIGN)_ecob:ecob:$(BUILD)/eco_b/$(DESIGN).v:$(BUILD)/eco_b/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:ecob:streaming \
  revb:$(DESIGN)_revb:revb:$(BUILD)/revb/$(DESIGN).v:$(BUILD)/revb/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:revb:streaming \
  compact:$(DESIGN)_compact:compact:$(BUILD)/compact/layout/$(DESIGN).v:$(BUILD)/revb/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:compact:streaming \
  fast:$(DESIGN)_fast:fast:$(BUILD)/fast/layout/$(DESIGN).v:$(BUILD)/fast/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:fast:streaming \
  deep:$(DESIGN)_deep:deep:$(BUILD)/deep/layout/$(DESIGN).v:$(BUILD)/deep/design.json:RM_IHPSG13_1P_512x64_c2_bm_bist:deep:streaming \
  lp:$(DESIGN)_lp:lp:$(BUILD)/lp/layout/$(DESIGN).v:$(BUILD)/lp/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:lp:streaming \
  lp_idle:$(DESIGN)_lp_idle:lp_idle:$(BUILD)/lp/layout/$(DESIGN).v:$(BUILD)/lp/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:lp:between \
  lp_ecoc:$(DESIGN)_lp_ecoc:lp_ecoc:$(BUILD)/lp_ecoc/layout/$(DESIGN).v:$(BUILD)/lp_ecoc/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:lp_ecoc:streaming \
  lp_idle_ecoc:$(DESIGN)_lp_idle_ecoc:lp_idle_ecoc:$(BUILD)/lp_ecoc/layout/$(DESIGN).v:$(BUILD)/lp_ecoc/src/design.json:RM_IHPSG13_1P_256x64_c2_bm_bist:lp_ecoc:between

.PHONY: power-window power-window-lp power-window-selftest bank-energy bank-energy-selftest

# The sign-off files' windows against the case files and the core periods.
power-window: lp-source ecoc-source
	python3 scripts/workload_window.py $(foreach config,$(POWER_CONFIGS),signoff/$(word 2,$(subst :, ,$(config))).toml)

# The low-power stepping's two files, whose windows stand in their limits: the throughput window and the
# between-burst window.
power-window-lp: lp-source
	python3 scripts/workload_window.py signoff/$(DESIGN)_lp.toml signoff/$(DESIGN)_lp_idle.toml

power-window-selftest:
	scripts/workload_window_selftest.sh

# Needs the final netlists and the sign-off runs in $(SIGNOFF_DIR), whose bench logs hold the window and whose
# power tables give the engine's figure for each bank.
bank-energy:
	@status=0; for config in $(POWER_CONFIGS); do \
	  set -- $$(echo $$config | tr : ' '); \
	  keys="from_ns to_ns macro_mw.$$6"; [ $$8 = between ] && keys="from_ns to_ns"; \
	  power=$$(python3 scripts/power_table.py signoff/$$2.toml $$keys) || { status=1; continue; }; \
	  set -- "$$@" $$power; \
	  python3 scripts/workload_window.py signoff/$$2.toml:$$(echo $(SIGNOFF_DIR)/$$7/bench/run.test=workload*.log) \
	    || status=1; \
	  window="--window-var window_on"; [ $$8 = between ] && window=--no-edges; \
	  tools/power_sim.sh $$4 $$5 $(POWER_DIR)/$$1 || { status=1; continue; }; \
	  python3 scripts/sram_energy.py --vcd $(POWER_DIR)/$$1/banks.vcd --macro $$6 \
	    --from-ns $$9 --to-ns $${10} --macro-mw $${11:-0} $$window \
	    --engine $(SIGNOFF_DIR)/$$3/power/instances.tsv --json $(POWER_DIR)/$$1/energy.json \
	    > $(POWER_DIR)/$$1/energy.txt 2>&1 || status=1; \
	  echo "== $$1"; cat $(POWER_DIR)/$$1/energy.txt; \
	done; exit $$status

bank-energy-selftest:
	scripts/sram_energy_selftest.sh

# GATE ACTIVITY
# The clock gates of an RTL source copy on the bench's workload run, over the low-power stepping's streaming and
# between-burst windows, and on one random run as a whole, with the flops and banks behind each gate from the copy's
# synthesized netlist. Each call takes the design description, the netlist and a work folder.
GATE_RANDOM_RUN := random 1
STDCELL_TYP_LIB := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB := $(PLATFORM)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib

define gate_activity
	@status=0; costs="--netlist $(2) --liberty $(STDCELL_TYP_LIB) --macro-liberty $(SRAM_TYP_LIB)"; \
	tools/gate_activity_sim.sh $(1) $(3)/workload || exit 1; \
	tools/gate_activity_sim.sh $(1) $(3)/random $(GATE_RANDOM_RUN) || exit 1; \
	for window in streaming:$(DESIGN)_lp between_bursts:$(DESIGN)_lp_idle; do \
	  python3 scripts/gate_activity.py --vcd $(3)/workload/gates.vcd --config signoff/$${window#*:}.toml $$costs \
	    > $(3)/$${window%%:*}.txt 2>&1 || status=1; \
	done; \
	python3 scripts/gate_activity.py --vcd $(3)/random/gates.vcd $$costs > $(3)/random.txt 2>&1 || status=1; \
	for report in streaming between_bursts random; do echo "== $$report"; cat $(3)/$$report.txt; done; \
	exit $$status
endef

.PHONY: gate-activity-revb gate-activity-selftest

gate-activity-revb: $(REVB_DIR)/synth/synth.stamp
	$(call gate_activity,$(REVB_SRC)/design.json,$(REVB_DIR)/synth/$(DESIGN).v,$(REVB_DIR)/gate_activity)

gate-activity-selftest:
	scripts/gate_activity_selftest.sh
