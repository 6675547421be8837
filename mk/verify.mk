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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rtl

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

signoff: views
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: signoff-rtl signoff-early check-placed check-floorplan check-floorplan-bad
