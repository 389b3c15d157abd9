#!/bin/sh
# builds and runs the rse_tx unit test from the repository root; SEEDS and LANES may be set
set -e
out=build/rtlc/rse_tx_test
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES="${LANES:-4}" --top-module rse_tx_test -Mdir "$out" \
  rtl/rse_tx.sv tests/rse_tx/rse_tx_test.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/Vrse_tx_test" +verilator+seed+$seed > "$out/seed_$seed.log" 2>&1 || true
  if grep -q '^PASS' "$out/seed_$seed.log"; then
    echo "rse_tx seed $seed: PASS"
  else
    echo "rse_tx seed $seed: FAIL"
    grep -E 'ERROR|FAIL' "$out/seed_$seed.log" | head -5
    status=1
  fi
done
exit $status
