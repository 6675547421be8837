# ============================================================================
# rev2_verify.mk  Revision 2 bench and unit vectors on the patched copy
# ============================================================================

# Builds go beside the copy, because rev2-source empties the copy first
REV2_BENCH_BUILD ?= $(abspath $(dir $(REV2_SRC)))/bench

.PHONY: rev2-bench rev2-unit-vectors

rev2-bench: rev2-source
	BENCH_BUILD=$(REV2_BENCH_BUILD) $(REV2_SRC)/scripts/run_bench.sh

# The register bank is the only unit that revision 2 changes
rev2-unit-vectors: rev2-source
	$(REV2_SRC)/tb/unit/run_register_bank.sh
