#!/bin/sh
# each RTL assertion must fire on a design that breaks its rule (a DMA ready held open in reset, a
# receive bank write one edge late, a receive bank that skips a word at every write, a count
# successor register that steps by two, a lane clock enable that leaves out RX beats, a lane kept
# word select that takes a parent's word while the steering writes), and not on the design itself
set -e
out=build/rtla/assertions
rm -rf "$out"
mkdir -p "$out"
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

break_design() {
  mkdir -p "$out/$1/rtl"
  cp rtl/*.sv "$out/$1/rtl/"
  python3 - "$out/$1/rtl" "$1" <<'PY'
import sys
folder, kind = sys.argv[1], sys.argv[2]
if kind == "words":
    # the count and its successor both step by two, so the successor still holds the count plus one
    path = folder + "/rse_lane.sv"
    text = open(path).read()
    text = text.replace("recv_count[x] <= recv_count_next[x];\n          recv_count_next[x] <= recv_count_next[x] + 7'd1;",
                        "recv_count[x] <= recv_count_next[x] + 7'd1;\n          recv_count_next[x] <= recv_count_next[x] + 7'd2;")
elif kind == "successor":
    path = folder + "/rse_lane.sv"
    text = open(path).read()
    text = text.replace("recv_count_next[x] <= recv_count_next[x] + 7'd1;", "recv_count_next[x] <= recv_count_next[x] + 7'd2;")
elif kind == "wake":
    path = folder + "/rse_lane.sv"
    text = open(path).read()
    text = text.replace("| kept_pending | recv_pending", "| kept_pending")
elif kind == "source":
    path = folder + "/ixia_rse.sv"
    text = open(path).read()
    text = text.replace("assign move_lower = pack_move[LOWER_PARENT] & ~pack_upper[LOWER_PARENT];",
                        "assign move_lower = ~pack_upper[LOWER_PARENT];")
elif kind == "reset":
    path = folder + "/ixia_rse.sv"
    text = open(path).read()
    text = text.replace("assign dma_in_ready = dma_ready_unit & ~rst;", "assign dma_in_ready = dma_ready_unit | rst;")
else:
    path = folder + "/rse_lane.sv"
    text = open(path).read()
    text = text.replace("recv_reg_write <= (recv_write & ~recv_overflow) | result_recv_bank;",
                        "recv_reg_write <= recv_write_late | result_recv_bank;\n      recv_write_late <= recv_write & ~recv_overflow;")
    text = text.replace("  logic         recv_reg_write;", "  logic         recv_reg_write;\n  logic         recv_write_late;")
open(path, "w").write(text)
PY
  grep -q "recv_write_late\|dma_ready_unit | rst;\|7'd2;\|aborting) | kept_pending$\|move_lower = ~pack_upper" "$out/$1/rtl/$2"
}

run_broken() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
    --Mdir "$out/$1/obj" --top-module $2 -Itb \
    $(ls "$out/$1"/rtl/*.sv) rtl/models/fakeram7_64x256.sv tests/rtla_assertions/icg_model.sv $4 \
    -o tb > "$out/$1/build.log" 2>&1
  "$out/$1/obj/tb" $5 > "$out/$1/run.log" 2>&1 || true
  if grep -q "Assertion failed.*$3\|$3.*Assertion failed" "$out/$1/run.log"; then
    echo "PASS the $1 assertion fires: $(grep -m1 "$3" "$out/$1/run.log")"
  else
    echo "FAIL the $1 assertion did not fire"
    exit 1
  fi
}

mkdir -p "$out/clean/rtl"
cp rtl/*.sv "$out/clean/rtl/"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
  --Mdir "$out/clean/obj" --top-module reset_tb \
  $(ls "$out/clean"/rtl/*.sv) rtl/models/fakeram7_64x256.sv tests/rtla_assertions/icg_model.sv tests/rtla_assertions/reset_tb.sv \
  -o tb > "$out/clean/build.log" 2>&1
"$out/clean/obj/tb" > "$out/clean/run.log" 2>&1
if grep -q "Assertion failed" "$out/clean/run.log" || ! grep -q "reset_tb done" "$out/clean/run.log"; then
  echo "FAIL the design itself breaks an assertion in the reset test"
  exit 1
fi
echo "PASS no assertion fires on the design itself in the reset test"

break_design reset ixia_rse.sv
break_design latency rse_lane.sv
break_design words rse_lane.sv
break_design successor rse_lane.sv
break_design wake rse_lane.sv
break_design source ixia_rse.sv
run_broken reset reset_tb "reset_tb.dut:" tests/rtla_assertions/reset_tb.sv ""
run_broken latency ixia_rse_tb "g_rx_latency" tb/ixia_rse_tb.sv "+test=directed +period_ns=1.111"
run_broken words ixia_rse_tb "g_word_bound" tb/ixia_rse_tb.sv "+test=directed +period_ns=1.111"
run_broken successor ixia_rse_tb "g_count" tb/ixia_rse_tb.sv "+test=directed +period_ns=1.111"
run_broken wake ixia_rse_tb "gate_open" tb/ixia_rse_tb.sv "+test=directed +period_ns=1.111"
run_broken source ixia_rse_tb "kept_source" tb/ixia_rse_tb.sv "+test=directed +period_ns=1.111"
