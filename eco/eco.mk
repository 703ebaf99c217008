# ==============================================================================
# eco.mk
# Patched source tree of the pass-cap change
# ==============================================================================
# The frozen sources stay as they are. The change lives in eco/*.patch and is
# applied to a copy under build/eco/tree, from which its bench and sign-off run.

ECO_TREE    := build/eco/tree
ECO_PATCHES := eco/pass_cap.patch
ECO_SOURCES := Makefile design.json doc rtl tb model tests constraints flow scripts signoff

.PHONY: eco-tree eco-bench

# The copy is made afresh every time, so a patch that no longer applies stops
# the target instead of leaving a partly patched tree. No fuzz is accepted.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude build --exclude '__pycache__' $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if find $(ECO_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then exit 1; fi

# Paths in the configuration are relative to the tree, so sign-off runs there.
eco-bench: eco-tree
	cd $(ECO_TREE) && signoff run signoff/pusch_eco.toml -j $(NUM_CORES) \
	    --only lock,design,bench --out ../bench
