# ============================================================================
# verify.mk  Bench, sign-off and CI targets
# ============================================================================

SIGNOFF_CONFIG := signoff/swordfish_demod.toml

.PHONY: bench cases check-placed signoff-rtl signoff-early signoff ci

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

bench:
	scripts/run_bench.sh

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

check-placed: place
	DB=$(RESULTS)/3_place.odb $(OPENROAD) -exit scripts/check_placed.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-rtl:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rtl

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j 4 --out build/signoff/early

# The sign-off command judges every check it has; the project's own scripts
# cover scan shift, the four-state reset check and the clock tree limits.
signoff: views
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/full
	$(MAKE) --no-print-directory scan-sim reset-xcheck scan-sim-bad reset-xcheck-bad

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: signoff-rtl signoff-early check-placed check-floorplan check-floorplan-bad
