#!/bin/sh
# builds and runs the rse_fadd test from the repository root
set -e
out=build/rtlb/fadd
mkdir -p "$out"
verilator --cc --exe --build -j 2 -Wall -Wno-fatal -O3 --top-module rse_fadd \
  -Mdir "$out" -o fadd_test rtl/rse_fadd.sv tests/fadd/fadd_test.cpp \
  -CFLAGS "-O2" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
"$out/fadd_test" "$@"
