#!/bin/sh
# bounds of every step against the specification's formulas, at 4 and 5 lanes
set -e
out=build/rtla/step_range
mkdir -p "$out"
for lanes in 4 5; do
  iverilog -g2012 -DLANES=$lanes -o "$out/test_$lanes" tests/rse_step_range/rse_step_range_test.sv rtl/rse_step_range.sv
  vvp -n "$out/test_$lanes" | tee "$out/run_$lanes.log"
  grep -q "^PASS" "$out/run_$lanes.log"
done
