# sign-off runs and the CI sequence
SIGNOFF_CONFIG := signoff/arjuno_spe.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci signoff-function signoff-early signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/flow/placed.odb --out $(SIGNOFF_OUT)/early

# the test command of the README
ci: model-test fourstate signoff-function place signoff-early check-floorplan

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
