#!/bin/sh
# builds and runs the rse_repack unit test from the repository root; SEEDS and LANES may be set
set -e
out=build/rtlc/rse_repack_test
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GLANES="${LANES:-4}" --top-module rse_repack_test -Mdir "$out" \
  rtl/rse_repack.sv rtl/rse_reset_mask.sv rtl/rse_sram.sv rtl/rse_clock_gate.sv rtl/models/fakeram7_64x256.sv tests/rse_repack/icg_model.sv tests/rse_repack/rse_repack_test.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/Vrse_repack_test" +verilator+seed+$seed > "$out/seed_$seed.log" 2>&1 || true
  if grep -q '^PASS' "$out/seed_$seed.log"; then
    echo "rse_repack seed $seed: PASS"
  else
    echo "rse_repack seed $seed: FAIL"
    grep -E 'ERROR|FAIL' "$out/seed_$seed.log" | head -5
    status=1
  fi
done
exit $status
