#!/usr/bin/env bash
# ============================================================================
# bench_build.sh - two-state build of a bench from a file list
# ============================================================================
# Arguments: FILE_LIST TOP FOLDER THREADS [DEFINES...]; the bench is
# FOLDER/obj/bench. The C++ is compiled without optimization, since a build
# takes far longer than the short runs that follow it.
set -euo pipefail

list=$1
top=$2
folder=$3
threads=$4
shift 4

exec verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j "$threads" --top-module "$top" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$folder/obj" -o bench "$@" -f "$list"
