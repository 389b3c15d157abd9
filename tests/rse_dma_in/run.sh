#!/bin/sh
# builds and runs the rse_dma_in unit test from the repository root; SEEDS and LANES may be set
set -e
out=build/rtlc/rse_dma_in_test
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style  --top-module rse_dma_in_test -Mdir "$out" \
  rtl/rse_dma_in.sv tests/rse_dma_in/rse_dma_in_test.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/Vrse_dma_in_test" +verilator+seed+$seed > "$out/seed_$seed.log" 2>&1 || true
  if grep -q '^PASS' "$out/seed_$seed.log"; then
    echo "rse_dma_in seed $seed: PASS"
  else
    echo "rse_dma_in seed $seed: FAIL"
    grep -E 'ERROR|FAIL' "$out/seed_$seed.log" | head -5
    status=1
  fi
done
exit $status
