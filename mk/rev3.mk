# ============================================================================
# rev3.mk  Revision 3 source copy, benches and RTL sign-off
# ============================================================================

# Revision 3's changes to the RTL, model, benches, cases and design
# description are patches in eco/, applied in this order to a copy of the
# base sources, which stay as they are
REV3_BUILD   := build/rev3
REV3_SRC     := $(REV3_BUILD)/src
REV3_PATCHES := eco/rev3_rtl.patch eco/rev3_model.patch eco/rev3_tb.patch eco/rev3_cases.patch \
                eco/rev3_design.patch
REV3_COPY    := rtl model tb tests scripts constraints design.json
REV3_CONFIG  := signoff/swordfish_demod_rev3.toml

.PHONY: rev3-source rev3-bench rev3-unit-vectors signoff-rev3-rtl

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------

# A rejected hunk stops the target, so the copy is never half patched
rev3-source:
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r $(REV3_COPY) $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do \
	  patch -p1 -s -N -r - -d $(REV3_SRC) < $$patch || exit 1; \
	done

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Builds go beside the copy, because rev3-source empties the copy first
rev3-bench: rev3-source
	BENCH_BUILD=$(abspath $(REV3_BUILD))/bench $(REV3_SRC)/scripts/run_bench.sh

# The register bank, with the status registers, and the recovery loops,
# with the lock detector, are the units that revision 3 changes
rev3-unit-vectors: rev3-source
	$(REV3_SRC)/tb/unit/run_register_bank.sh
	python3 $(REV3_SRC)/model/vectors_carrier_timing_recovery.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-rev3-rtl: rev3-source
	signoff run $(REV3_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/rev3_rtl
