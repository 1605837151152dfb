# ===========================================================================
# fourstate.mk : four-state reset simulation target
# ===========================================================================

FOURSTATE_DIR ?= build/verif/fourstate

.PHONY: fourstate
fourstate:
	tools/fourstate.sh --out $(FOURSTATE_DIR)
