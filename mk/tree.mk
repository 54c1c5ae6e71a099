# the RTL of release 1.2 is the RTL and bench of release 1.0 with the patches below, applied in order in a
# tree of the build folder; synthesis and the sign-off read the design file written there
RELEASE_PATCHES = patches/close_tracking.patch patches/port_faults.patch patches/read_fill.patch
TREE_SOURCES := $(shell git ls-files 2>/dev/null | grep -E '^(rtl|tb|design.json)' || find rtl tb design.json -type f)
DESIGN_FILE = $(BUILD)/design.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['bench']['files']))")

# tree FOLDER, PATCHES: the sources with the patches applied, and the tree's design file
define make_tree
	rm -rf $(1)/tree && mkdir -p $(1)/tree
	tar cf - $(TREE_SOURCES) | tar xf - -C $(1)/tree
	for patch in $(2); do patch -s -d $(1)/tree -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/tree_design.py --tree $(1)/tree --output $(1)/design.json
endef

.PHONY: tree
tree: $(DESIGN_FILE)

$(DESIGN_FILE): $(RELEASE_PATCHES) $(TREE_SOURCES) scripts/tree_design.py
	$(call make_tree,$(BUILD),$(RELEASE_PATCHES))

# the digest of the patched RTL is renewed only when its content changes, so that a change of the bench
# alone does not synthesize and lay out the block again
RTL_DIGEST = $(BUILD)/rtl.sha256
$(RTL_DIGEST): $(DESIGN_FILE)
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['files']))" | xargs sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new
