#!/bin/sh
# rse_ring and rse_cfg_sync with both reset synchronizers, in Icarus (four-state),
# once per seed and once with a slow core clock
set -e
out=build/rtlb/ring
mkdir -p "$out"
iverilog -g2012 -o "$out/ring_tb" tests/ring/rse_ring_tb.sv rtl/rse_ring.sv rtl/rse_cfg_sync.sv \
  rtl/rse_sync.sv rtl/rse_reset_sync.sv 2> "$out/build.log" || { cat "$out/build.log"; exit 1; }
for seed in ${@:-1 2 3 4}; do
  vvp -n "$out/ring_tb" +seed=$seed | grep -v '\$finish'
done
vvp -n "$out/ring_tb" +seed=1 +slow_core=1 | grep -v '\$finish'
