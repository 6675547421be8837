# ============================================================================
# rev2.mk  Revision 2 source copy
# ============================================================================

# Revision 2's changes to the RTL, model, benches and cases are patches in
# eco/, applied in this order to a copy of the frozen sources. The frozen
# sources stay as release 1.2 has them.
REV2_BUILD   := build/rev2
REV2_SRC     ?= $(REV2_BUILD)/src
REV2_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch eco/design.patch)
REV2_COPY    := rtl model tb tests scripts constraints design.json

.PHONY: rev2-source

rev2-source:
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(REV2_COPY) $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
	  patch -p1 -s -d $(REV2_SRC) < $$patch || exit 1; \
	done
