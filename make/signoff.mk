# sign-off runs and the CI sequence
SIGNOFF_CONFIG := signoff/arjuno_spe.toml
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := fourstate scan-shift check-floorplan check-gds-layers vt-share clock-report power-sources-check

.PHONY: ci signoff-function signoff-early signoff signoff-command signoff-own power-sources-check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/flow/placed.odb --out $(SIGNOFF_OUT)/early

# the test command of the README
ci: model-test fourstate signoff-function place signoff-early check-floorplan

# The committed feed points must be the strap ends of the grid that the flow builds.
power-sources-check: $(FLOW_DIR)/power_sources.toml
	diff signoff/arjuno_spe.power.toml $<

# Full sign-off: the layout, its views, the command, and the project's own scripts.
# An own script that fails must stand in signoff/pending under its target name.
# The own scripts run even when the command fails, so that both verdicts are on record.
signoff: gds views
	status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

signoff-own:
	mkdir -p $(SIGNOFF_OUT)
	status=0; : > $(SIGNOFF_OUT)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CLOCK_SPEF=$(FLOW_DIR)/final.spef > $(SIGNOFF_OUT)/own_$$check.log 2>&1; then \
	    echo "$$check PASS" >> $(SIGNOFF_OUT)/own_checks.txt; \
	  elif grep -q "^$$check " signoff/pending; then \
	    echo "$$check FAIL (pending)" >> $(SIGNOFF_OUT)/own_checks.txt; \
	  else \
	    echo "$$check FAIL" >> $(SIGNOFF_OUT)/own_checks.txt; status=1; \
	  fi; \
	done; \
	cat $(SIGNOFF_OUT)/own_checks.txt; \
	exit $$status
