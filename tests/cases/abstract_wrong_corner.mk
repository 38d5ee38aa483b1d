# ============================================================================
# abstract_wrong_corner.mk : slow partition model at the fast corner
# ============================================================================

# tests/flat/abstract.sh must fail with this file at the fast corner, in
# both modes:
#   make -f Makefile -f tests/cases/abstract_wrong_corner.mk abstract-compare
ABSTRACT_MODEL_fast := $(HANDOFF)/$(PARTITION)/$(PARTITION)_slow.lib
ABSTRACT_OUT        := $(OWN)/abstract_wrong_corner
