# MODEL UNIT TESTS
# The model's unit tests run in the released tree and in each source copy, each from its own folder, and every
# folder runs even after one has failed. Python 3.11's unittest passes a discovery that finds no test, so a folder
# that reports no test run fails too. The Makefile includes this file after revb.mk, deep.mk and ecoc.mk, which
# name the copies.
MODEL_TEST_DIRS = model $(ECO_B_SRC)/model $(REVB_SRC)/model $(DEEP_SRC)/model $(ECOC_SRC)/model

.PHONY: model-tests

model-tests: ecob-source revb-source deep-source ecoc-source
	@status=0; \
	for folder in $(MODEL_TEST_DIRS); do \
	  log=$$(cd $$folder && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest 2>&1); result=$$?; \
	  ran=$$(printf '%s\n' "$$log" | sed -n 's/^Ran \([0-9][0-9]*\) tests* in .*/\1/p'); \
	  if [ $$result -eq 0 ] && [ "$${ran:-0}" -gt 0 ]; then \
	    echo "model tests $$folder: $$ran passed"; \
	  else \
	    printf '%s\n' "$$log" | tail -30; \
	    echo "model tests $$folder: FAIL"; \
	    status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "MODEL TESTS PASS" || echo "MODEL TESTS FAIL"; \
	exit $$status
