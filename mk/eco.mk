# ============================================================================
# eco.mk
# Drop-count ECO: patched copy, its synthesis and bench
# ============================================================================

PYTHON       ?= python3
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := Makefile mk tools rtl tb model tests designs constraints

.PHONY: eco-src eco-bench eco-force

eco-force:

# ============================================================================
# Patched copy
# ============================================================================

# The copy is assembled apart and synchronized by content, so that files
# whose content is unchanged keep their dates and later stages stay built.
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: eco-force
	@rm -rf $(ECO_BUILD)/stage
	@mkdir -p $(ECO_BUILD)/stage $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_BUILD)/stage/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/stage < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/stage -name '*.orig' -delete
	@rsync -rc --delete --exclude build --exclude .patched $(ECO_BUILD)/stage/ $(ECO_SRC)/
	@rm -rf $(ECO_BUILD)/stage
	@sha1sum $(ECO_PATCHES) | cmp -s - $@ 2>/dev/null || sha1sum $(ECO_PATCHES) > $@

# The copy's bench, in the copy's own build folder
eco-bench: eco-src
	$(MAKE) -C $(ECO_SRC) bench
