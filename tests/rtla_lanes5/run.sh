#!/bin/sh
# the testbench's runs at five lanes: a build copy of the bench (from tb/, or the folder given) with its
# lane count set to 5
set -e
bench=${1:-tb}
out=build/rtla/lanes5
rm -rf "$out"
mkdir -p "$out/tb"
cp "$bench"/*.sv "$bench"/*.svh "$out/tb/"
sed -i 's/localparam int LANES = 4;/localparam int LANES = 5;/; s/ixia_rse dut (/ixia_rse #(.LANES(5)) dut (/' "$out/tb/ixia_rse_tb.sv"
grep -q "#(.LANES(5)) dut" "$out/tb/ixia_rse_tb.sv"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
  --Mdir "$out/obj" --top-module ixia_rse_tb -I"$out/tb" \
  $(ls rtl/*.sv) rtl/models/fakeram7_64x256.sv tests/rtla_assertions/icg_model.sv "$out/tb/ixia_rse_tb.sv" \
  -o tb > "$out/build.log" 2>&1
status=0
for run in directed steps workload partner_lead errors abort backpressure core_reset latency; do
  "$out/obj/tb" +test=$run +period_ns=1.111 > "$out/$run.log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$run.log" | head -1)
  echo "$run: ${result:-no verdict} $(grep -E '^FIGURE pairs_per_cycle ' "$out/$run.log" || true)"
  if [ "$result" != "BENCH PASS" ] || grep -q "Assertion failed" "$out/$run.log"; then
    status=1
  fi
done
exit $status
