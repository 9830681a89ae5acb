# SUPPLY ELECTROMIGRATION
# The supply grid's wires and vias against the DC current-density limits, on the sign-off IR run's currents scaled
# to the planning current. The planning currents (banks, clock network, rest, in mA) are not yet derived for every
# configuration, so only revision A has a target.
EM_PLANNING_full := 21.1,7.7,28.5

.PHONY: check-em-full

check-em-full: $(LAYOUT_DIR)/final.stamp
	@test -f $(SIGNOFF_DIR)/full/report.json || { echo "FAIL: no sign-off run in $(SIGNOFF_DIR)/full"; exit 1; }
	CHECK_DB=$(LAYOUT_DIR)/$(DESIGN).odb $(PNR_RUN) scripts/grid_em.tcl > $(LAYOUT_DIR)/grid_em.dump 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/grid_em.dump; exit 1; }
	python3 scripts/grid_em.py --dump $(LAYOUT_DIR)/grid_em.dump --ir $(SIGNOFF_DIR)/full/ir \
	  --report $(SIGNOFF_DIR)/full/report.json --planning $(EM_PLANNING_full) --name full
