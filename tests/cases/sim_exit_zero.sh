#!/usr/bin/env bash
# ============================================================================
# sim_exit_zero.sh - a command with its exit code dropped
# ============================================================================
# Runs its arguments as a command and exits 0 whatever it returned, as a
# simulator would that reports a failure and ends with 0.
"$@"
exit 0
