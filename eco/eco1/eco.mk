# ============================================================================
# eco.mk : metal-only change 1 of the top, on release 1.4's routed layout
# ============================================================================

ECO1         := tracker_eco1
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_PATCHES := eco/eco1/rtl.patch $(wildcard eco/eco1/bench.patch)
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen sources are copied and patched, and a patch that does not apply
# without fuzz stops the build
$(ECO1_SRC)/applied.txt: $(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/xcheck/*.sv)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/xcheck $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -F0 -N --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	sha256sum $(ECO1_PATCHES) > $@

$(ECO1_RTL): $(ECO1_SRC)/applied.txt

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied.txt
