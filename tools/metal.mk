# ============================================================================
# metal.mk - tool commands of the metal-only statistics hold
# ============================================================================

# $(call unequal_run,NETLIST,WORK_DIR,REPORT): passes only where eqcheck
# proves a difference (exit 1); a proof of equality or no answer fails.
define unequal_run
	@echo "inequality  $(1)"
	@$(STAGE_ENV) THREADS=$(THREADS) $(EQUIV_TOOL) $(1) $(2) > $(2).log 2>&1; status=$$?; \
	  tail -6 $(2).log; \
	  if [ $$status -eq 0 ]; then echo "$(1) is equivalent to the RTL"; exit 1; fi; \
	  grep -q "eqcheck exit 1," $(2).log || { echo "no proven difference, see $(2).log"; exit 1; }
	@{ echo "$(1) against the RTL of the hold: not equivalent (eqcheck exit 1)"; \
	  grep -i "differ\|fail\|non-equiv\|not equiv" $(2)/eqcheck.out | head -5; } > $(3)
	@cat $(3)
endef
