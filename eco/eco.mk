# ============================================================================
# eco.mk - sources and layouts of the late change
# ============================================================================

ECO_DIR     := $(BUILD_ROOT)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb model tests design.json designs

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen sources are copied and patched, the vectors are written again
# by the patched model, and the design files of both levels are made to name
# the copy, since sign-off reads them from the project's root.
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(ECO_PATCHES) eco/eco.mk eco/design_files.py $(shell find $(ECO_COPY) -type f | sort)

$(ECO_SRC)/done: $(ECO_DIR)/src.sha
	@echo "eco sources $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(PYTHON) model/ctn_model.py --vectors > /dev/null && $(PYTHON) model/ctn_model.py --stream > /dev/null
	@$(PYTHON) eco/design_files.py $(ECO_SRC) design.json designs/ctn_slice.json
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/done
