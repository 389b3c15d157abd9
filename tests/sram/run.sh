#!/bin/sh
# rse_sram with the kit's own ICG cell model, read where the kit keeps it
set -e
out=build/rtlb/sram
mkdir -p "$out"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
iverilog -g2012 -o "$out/sram_tb" tests/sram/rse_sram_tb.sv rtl/rse_sram.sv rtl/rse_clock_gate.sv \
  rtl/models/fakeram7_64x256.sv "$cells" 2> "$out/build.log" || { cat "$out/build.log"; exit 1; }
vvp -n "$out/sram_tb"
