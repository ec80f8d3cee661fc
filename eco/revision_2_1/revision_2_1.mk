# ---------------------------------------------------------------------------
# revision_2_1.mk    Patched source copy of revision 2.1
# ---------------------------------------------------------------------------

REV_DIR    := build/revision_2_1
REV_PATCH  := eco/revision_2_1/revision_2_1.patch
REV_DESIGN := eco/revision_2_1/design.json
REV_STAMP  := $(REV_DIR)/patched.ok
REV_SOURCES = $(wildcard rtl/*.sv) $(shell find tb constraints -type f)

.PHONY: revision-2-1-sources

revision-2-1-sources: $(REV_STAMP)

# The copy holds rtl/, tb/ and constraints/ with the revision's patch
# applied, so that its synthesis runs the project's script unchanged from
# the copy's root. Files are replaced only where their content changed, so
# an edit elsewhere leaves the revision's later stages current.
$(REV_STAMP): $(REV_SOURCES) $(REV_PATCH)
	rm -rf $(REV_DIR)/new
	mkdir -p $(REV_DIR)/new
	cp -r rtl tb constraints $(REV_DIR)/new/
	patch -p1 -s -d $(REV_DIR)/new -i $(abspath $(REV_PATCH))
	test -z "$$(find $(REV_DIR)/new -name '*.orig' -o -name '*.rej')"
	for folder in rtl tb constraints; do \
	  rsync -rc --delete $(REV_DIR)/new/$$folder/ $(REV_DIR)/$$folder/ || exit 1; \
	done
	rm -rf $(REV_DIR)/new
	touch $@
