# ---------------------------------------------------------------------------
# base.mk    Release 2.0's RTL for the base layout
# ---------------------------------------------------------------------------

BASE_DIR   := build/base
BASE_RTL   := $(BASE_DIR)/rtl
BASE_PATCH := flow/base/revision_2_1.patch
BASE_SUMS  := flow/base/release_2_0_rtl.sha256

.PHONY: base-rtl

base-rtl: $(BASE_RTL)/release_2_0.ok

# Revision 2.1 changes only metal, so its base layers are built from release
# 2.0's RTL: the RTL with the revision's patch reversed, which must match
# the release's sums file for file.
$(BASE_RTL)/release_2_0.ok: $(wildcard rtl/*.sv) $(BASE_PATCH) $(BASE_SUMS)
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	cp rtl/*.sv $(BASE_RTL)/
	patch -R -p1 -s -d $(BASE_RTL) -i $(abspath $(BASE_PATCH))
	test "$$(ls $(BASE_RTL)/*.sv | wc -l)" -eq "$$(grep -vc '^#' $(BASE_SUMS))"
	cd $(BASE_DIR) && grep -v '^#' $(abspath $(BASE_SUMS)) | sha256sum --check --strict --quiet
	touch $@
