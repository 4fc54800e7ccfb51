# ============================================================================
# lp.mk - top bench builds and runs of the power recovery's faults
# ============================================================================

LP_BENCH_HOOK := tools/bench_build.sh

# The simulator's report of a failed assertion, followed by its scope
LP_ASSERT_TEXT := Assertion failed in

# $(call lp_bench_build,FILE_LIST,FOLDER,CASES_DIR): two-state build of the
# top bench on one thread, with the design's assertions, into FOLDER/obj/bench
define lp_bench_build
	@echo "bench build $(2)"
	@$(LP_BENCH_HOOK) $(1) tobago_ctn_tb $(2) 1 '-DCASES_DIR="$(3)"' > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "bench build failed, log in $(2)/build.log"; exit 1; }
endef

# $(call lp_bench_run,BENCH,LOG,PLUSARGS): LOG.status takes the exit code.
# Verilator ends a run at its first failed assertion with exit 1. poppy
# reports it and goes on to the bench's own end, which can be BENCH PASS,
# and exits 1.
define lp_bench_run
	@echo "simulation  $(2)"
	@$(1) $(3) > $(2) 2>&1; echo $$? > $(2).status
endef

# $(call lp_bench_passed,LOG): exit 0, no BENCH FAIL, no failed assertion and
# BENCH PASS as the last line, the simulator's closing report aside
define lp_bench_passed
test "$$(cat $(1).status)" = 0 && ! grep -q 'BENCH FAIL' $(1) && ! grep -qF '$(LP_ASSERT_TEXT)' $(1) \
  && test "$$(grep -v '^- ' $(1) | grep -v '^\[' | tail -n 1)" = "BENCH PASS"
endef
