include tools/tools.mk
-include netsim.mk

DESIGN := trace_decoder
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
GDS_DIR := $(BUILD)/gds
SIGNOFF_DIR := $(BUILD)/signoff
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
SRAM_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_GDS := $(PLATFORM)/gds/$(SRAM_MACRO).gds
export SRAM_SLOW_LIB := $(PLATFORM)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(PLATFORM)/lef/$(SRAM_MACRO).lef
export SIGNOFF_SDC_DIR := /opt/signoff
export FLOW_BUILD := $(abspath $(LAYOUT_DIR))
export NETLIST := $(abspath $(NETLIST))

FLOW_COMMON := flow/common.tcl flow/settings.tcl constraints/func.sdc tools/tools.mk Makefile

.PHONY: ci all synth floorplan place cts route gds picture unit-picture ci-flow route-probe early equiv check-floorplan \
  check-floorplan-selftest check-layout check-layout-selftest signoff signoff-quick views check-views-selftest \
  check-cases check-cases-selftest check-layouts race-counts clean FORCE

all: gds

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
$(eval $(call stage,cts,$(LAYOUT_DIR)/detail_place.stamp))
$(eval $(call stage,global_route,$(LAYOUT_DIR)/cts.stamp))
$(eval $(call stage,detail_route,$(LAYOUT_DIR)/global_route.stamp))
$(eval $(call stage,final,$(LAYOUT_DIR)/detail_route.stamp))

floorplan: $(LAYOUT_DIR)/pdn.stamp
ci-flow: $(LAYOUT_DIR)/scan_stitch.stamp
place: $(LAYOUT_DIR)/detail_place.stamp
cts: $(LAYOUT_DIR)/cts.stamp
route: $(LAYOUT_DIR)/final.stamp

# GDS
# The routed DEF is merged with the kit's layouts of the standard cells and the SRAM.
gds: $(GDS_DIR)/gds.stamp
$(GDS_DIR)/gds.stamp: $(LAYOUT_DIR)/final.stamp FORCE
	@$(STAMP) $@ scripts/stream_gds.py $(LAYOUT_DIR)/final.stamp -- \
	  sh -c '$(PYTHON_EXE) scripts/stream_gds.py --def $(LAYOUT_DIR)/$(DESIGN).def --top $(DESIGN) \
	    --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(SRAM_GDS) \
	    --out $(GDS_DIR)/$(DESIGN).gds > $(GDS_DIR)/stream.log 2>&1 || { tail -20 $(GDS_DIR)/stream.log; exit 1; }'

# PICTURE
# The rendered layout is cut to 64 colours, which keeps the committed file small.
picture: route
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(DESIGN).def PNG=$(LAYOUT_DIR)/layout.png WIDTH=1200 \
	  openroad -gui -no_init -exit scripts/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/layout.png -colors 64 PNG8:doc/layout.png

unit-picture: route
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(DESIGN).def PNG=$(LAYOUT_DIR)/placement_units.png WIDTH=1500 \
	  openroad -gui -no_init -exit scripts/unit_picture.tcl > $(LAYOUT_DIR)/unit_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/unit_picture.log; exit 1; }
	convert $(LAYOUT_DIR)/placement_units.png -dither None -colors 64 PNG8:doc/placement_units.png

route-probe: place
	$(PNR_RUN) flow/route_probe.tcl > $(LAYOUT_DIR)/route_probe.log 2>&1 || { tail -30 $(LAYOUT_DIR)/route_probe.log; exit 1; }

# CHECKS
early: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/scan_stitch.def --out $(SIGNOFF_DIR)/early

equiv: ci-flow
	$(EQUIV_RUN) $(abspath $(EQUIV_DIR)) $(abspath $(LAYOUT_DIR)/scan_stitch.v)

check-floorplan: ci-flow
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/scan_swap.def --placed $(LAYOUT_DIR)/scan_stitch.def

check-floorplan-selftest: ci-flow
	scripts/check_floorplan_selftest.sh $(LAYOUT_DIR)/scan_swap.def $(LAYOUT_DIR)/scan_stitch.def $(LAYOUT_DIR)/selftest

# The floorplan check runs again on the routed DEF, which adds the wires' layers.
check-layout: route
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/scan_swap.def --placed $(LAYOUT_DIR)/$(DESIGN).def
	CHECK_DB=$(LAYOUT_DIR)/$(DESIGN).odb $(PNR_RUN) scripts/sram_clock.tcl > $(LAYOUT_DIR)/check_sram_clock.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|rror" $(LAYOUT_DIR)/check_sram_clock.log; exit $$status
	CHECK_DB=$(LAYOUT_DIR)/$(DESIGN).odb $(PNR_RUN) scripts/spare_slots.tcl > $(LAYOUT_DIR)/check_spare_slots.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|rror" $(LAYOUT_DIR)/check_spare_slots.log; exit $$status

# Before the clock tree the SRAM clocks have no early branch and every register hangs on one net, so both checks must
# fail on the placed design.
check-layout-selftest: place
	PNR_RUN="$(PNR_RUN)" scripts/check_layout_selftest.sh $(LAYOUT_DIR)/detail_place.odb $(LAYOUT_DIR)/selftest

# SIGN-OFF
# Every check runs even when one before it fails. Between layouts the quick run times the design and checks its
# electrical limits alone. SIGNOFF_FLAGS, such as --record or --release, go to the runs of the three revisions,
# SIGNOFF_ECOB_FLAGS to the ECO B stepping's alone, and SIGNOFF_COMPACT_FLAGS, SIGNOFF_FAST_FLAGS,
# SIGNOFF_DEEP_FLAGS, SIGNOFF_LP_FLAGS and SIGNOFF_LP_ECOC_FLAGS (SIGNOFF_FLAGS unless given) to the compact
# derivative's, the 175 MHz grade's, the deep-ring derivative's, the low-power stepping's and ECO C's. The eight runs
# go side by side on the 15 cores, seven at two threads and the ECO B stepping's, the shortest, at one. A run that
# records waits for the others and then runs alone, since it writes the record file that they read. The between-burst
# runs of the low-power stepping and of ECO C follow on their layouts and netlists with their power, IR, goals and
# lock, and fail the target when any of those fails. After them the deep-ring derivative's collection nets are held to
# 75% of their limits on the parasitics that its run extracted, and every configuration's supply grid is held to the
# current-density limits on its IR run's currents (em.mk). The layout extractor of the LVS check crashes at start
# when HOME is unset, so the runs get a home of their own then.
SIGNOFF_CONFIGS := full:$(DESIGN) ecob:$(DESIGN)_ecob revb:$(DESIGN)_revb compact:$(DESIGN)_compact fast:$(DESIGN)_fast \
  deep:$(DESIGN)_deep lp:$(DESIGN)_lp lp_ecoc:$(DESIGN)_lp_ecoc
SIGNOFF_IDLE_CONFIGS := lp_idle:$(DESIGN)_lp_idle lp_idle_ecoc:$(DESIGN)_lp_idle_ecoc
SIGNOFF_JOBS := 2
SIGNOFF_ECOB_JOBS := 1
SIGNOFF_JOBS_ALONE := 14
SIGNOFF_COMPACT_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_DEEP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LP_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LP_ECOC_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_LP_IDLE_FLAGS ?= --only power,ir,goals,lock

# The flags of one configuration's run.
signoff_flags = flags="$(SIGNOFF_FLAGS)"; \
  if [ "$$out" = ecob ]; then flags="$$flags $(SIGNOFF_ECOB_FLAGS)"; fi; \
  if [ "$$out" = compact ]; then flags="$(SIGNOFF_COMPACT_FLAGS)"; fi; \
  if [ "$$out" = fast ]; then flags="$(SIGNOFF_FAST_FLAGS)"; fi; \
  if [ "$$out" = deep ]; then flags="$(SIGNOFF_DEEP_FLAGS)"; fi; \
  if [ "$$out" = lp ]; then flags="$(SIGNOFF_LP_FLAGS)"; fi; \
  if [ "$$out" = lp_ecoc ]; then flags="$(SIGNOFF_LP_ECOC_FLAGS)"; fi

signoff: gds gds-revb gds-ecob gds-compact gds-fast fast-design gds-deep deep-design gds-lp gds-lp-ecoc
	status=0; \
	export HOME="$${HOME:-$(abspath $(BUILD))/home}"; mkdir -p "$$HOME"; \
	$(MAKE) check-layouts || status=1; \
	$(MAKE) check-cases check-cases-selftest || status=1; \
	$(MAKE) model-tests || status=1; \
	$(MAKE) power-window power-window-selftest bank-energy-selftest || status=1; \
	$(MAKE) check-floorplan check-floorplan-selftest check-layout check-layout-selftest || status=1; \
	$(MAKE) scan-sim xcheck NETLIST=$(LAYOUT_DIR)/$(DESIGN).v || status=1; \
	$(MAKE) check-ecob || status=1; \
	$(MAKE) check-revb || status=1; \
	$(MAKE) check-compact || status=1; \
	$(MAKE) check-fast || status=1; \
	$(MAKE) check-deep || status=1; \
	$(MAKE) check-lp || status=1; \
	$(MAKE) check-lp-ecoc || status=1; \
	mkdir -p $(SIGNOFF_DIR); \
	later=""; running=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  out=$${config%%:*}; $(signoff_flags); jobs=$(SIGNOFF_JOBS); \
	  if [ "$$out" = ecob ]; then jobs=$(SIGNOFF_ECOB_JOBS); fi; \
	  case "$$flags" in *--record*) later="$$later $$config"; continue;; esac; \
	  signoff run signoff/$${config#*:}.toml -D build=$(BUILD) --out $(SIGNOFF_DIR)/$$out -j $$jobs $$flags \
	    > $(SIGNOFF_DIR)/$$out.log 2>&1 & running="$$running $$!"; \
	done; \
	for pid in $$running; do wait $$pid || status=1; done; \
	for config in $$later; do \
	  out=$${config%%:*}; $(signoff_flags); \
	  signoff run signoff/$${config#*:}.toml -D build=$(BUILD) --out $(SIGNOFF_DIR)/$$out -j $(SIGNOFF_JOBS_ALONE) $$flags \
	    > $(SIGNOFF_DIR)/$$out.log 2>&1 || status=1; \
	done; \
	for config in $(SIGNOFF_IDLE_CONFIGS); do \
	  out=$${config%%:*}; \
	  signoff run signoff/$${config#*:}.toml -D build=$(BUILD) --out $(SIGNOFF_DIR)/$$out -j $(SIGNOFF_JOBS_ALONE) \
	    $(SIGNOFF_LP_IDLE_FLAGS) > $(SIGNOFF_DIR)/$$out.log 2>&1 || status=1; \
	done; \
	$(MAKE) bank-energy > $(SIGNOFF_DIR)/bank_energy.log 2>&1 || status=1; \
	$(MAKE) check-deep-collection > $(SIGNOFF_DIR)/deep_collection.log 2>&1 || status=1; \
	$(MAKE) -k check-em > $(SIGNOFF_DIR)/em.log 2>&1 || status=1; \
	for config in $(SIGNOFF_CONFIGS) $(SIGNOFF_IDLE_CONFIGS); do cat $(SIGNOFF_DIR)/$${config%%:*}.log; done; \
	cat $(SIGNOFF_DIR)/bank_energy.log $(SIGNOFF_DIR)/deep_collection.log $(SIGNOFF_DIR)/em.log; \
	exit $$status

signoff-quick: gds
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD) --only slack,electrical --out $(SIGNOFF_DIR)/quick -j 8

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, and the shift mode's constraints in one more.
VIEWS_DIR := $(BUILD)/views
VIEW_SESSIONS := func:slow func:typ func:fast shift:slow

views: $(VIEWS_DIR)/views.stamp
$(VIEWS_DIR)/views.stamp: $(LAYOUT_DIR)/final.stamp $(GDS_DIR)/gds.stamp FORCE
	@$(STAMP) $@ flow/views.tcl scripts/check_views.py constraints/shift.sdc $(FLOW_COMMON) $(LAYOUT_DIR)/final.stamp $(GDS_DIR)/gds.stamp -- \
	  sh -c 'mkdir -p $(VIEWS_DIR)/logs && for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/$${mode}_$${corner}.log 2>&1 \
	      || { tail -30 $(VIEWS_DIR)/logs/$${mode}_$${corner}.log; exit 1; }; \
	  done && cp $(GDS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds && cp flow/$(DESIGN).pins $(VIEWS_DIR)/ && rm -rf $(VIEWS_DIR)/work && \
	  python3 scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN)'

# The abstract pin comparison of the ECO revisions' views must reject a copy of revision A's abstract with one pin
# rectangle moved, one pin left out and one pin turned around.
check-views-selftest: views
	scripts/check_views_selftest.sh $(VIEWS_DIR)/$(DESIGN).lef $(BUILD)/views_selftest

# RING-WRITE RACES
# The bench's ring-write races counted in simulation of revision B's RTL with the monitors of tests/race, at 7.14 ns
# with its cases and at the 175 MHz grade's 5.714 ns with the grade's, and the collision changes of tb/README.rst, each
# of which must fail the trigger run. The table goes to build/race/race_counts.rst. Not part of CI.
race-counts: revb-source fast-design
	python3 scripts/race_counts.py --src $(REVB_SRC) --run 7.14:$(REVB_SRC)/tests/cases --run $(FAST_PERIOD):$(FAST_CASES) \
	  --out $(BUILD)/race

# RELEASED LAYOUTS
# The eight configurations' floorplans, routed DEFs and GDS must keep their recorded digests, since they are rebuilt
# by the shared stage scripts. The record was written from the build whose layouts release 2.0's sign-off runs
# recorded.
check-layouts: gds gds-ecob gds-revb gds-compact gds-fast gds-deep gds-lp gds-lp-ecoc
	python3 scripts/layout_digests.py --build $(BUILD) --record runs/layout_digests.sha256

# CASES
# The generator at its default period must write the released cases, in the ECO source copies the cases of
# release 1.3's generator, whose digests are in tests/eco_cases.sha256, and in the deep ring's copy those of
# tests/deep_cases.sha256. The self-test moves a race lead by a cycle, and the deep ring's depth by one record.
check-cases:
	python3 scripts/check_cases.py --work $(BUILD)/cases_check

check-cases-selftest:
	scripts/check_cases_selftest.sh $(BUILD)/cases_selftest

# LANDING CHECKS
ci:
	scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(GDS_DIR) $(EQUIV_DIR)

FORCE:

include eco.mk revb.mk compact.mk fast.mk deep.mk lp.mk ecoc.mk
include model.mk power.mk em.mk rms.mk
