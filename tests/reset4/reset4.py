#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: from an all-unknown start, with both clocks running and
both resets held for their minimum length, no control output may be unknown after the release.

Usage: reset4.py --work DIR [--slang] [--rtl-dir DIR | --netlist NETLIST.v [--drop-reset FLOP]] [--lib-dir DIR]

Without --netlist the RTL is simulated, as written or, with --slang, as Yosys elaborates it through
slang. --drop-reset copies the netlist with the named flop's D input taken from its own QN, so that
flop never leaves the unknown state (the bad case).
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests/scan"))


def fail(message):
    print(f"RESET4 FAIL: {message}")
    sys.exit(1)


def icarus():
    # the Icarus on PATH, not the older one in /usr/bin
    found = shutil.which("iverilog")
    if not found or found.startswith("/usr/bin/"):
        fail(f"no suitable iverilog on PATH (found {found})")
    return found


def drop_reset(netlist, flop, work):
    text = netlist.read_text()
    pattern = re.compile(r"(\n\s*\w+\s+\\" + re.escape(flop) + r"\s+\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        fail(f"flop {flop} not found in {netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(2)))
    if "D" not in pins or "QN" not in pins:
        fail(f"{flop} has no D and QN pins")
    body = re.sub(r"\.D\([^)]*\)", f".D({pins['QN']})", match.group(2))
    copy = work / ("no_reset_" + netlist.name)
    copy.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"RESET4 bad case: {flop} takes D from its own QN in {copy}")
    return copy


STUBS = """(* blackbox *)
module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
  input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


def elaborate(work, rtl_dir):
    # the bank and the clock gate stay instances, so the simulation uses their models
    stubs = work / "stubs.v"
    stubs.write_text(STUBS)
    design = work / "rtl_slang.v"
    files = " ".join(str(path) for path in sorted(rtl_dir.glob("*.sv")))
    script = (f"read_verilog {stubs}; read_slang --ignore-assertions --top ixia_rse {files}; "
              f"hierarchy -top ixia_rse; proc; bwmuxmap; opt_clean; write_verilog -noattr {design}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    (work / "yosys.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"Yosys did not elaborate the RTL, see {work / 'yosys.log'}")
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--slang", action="store_true")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--drop-reset")
    parser.add_argument("--lib-dir", default=str(ROOT / "build/flow/lib"))
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    compiler = icarus()
    runner = str(Path(compiler).with_name("vvp"))

    if args.netlist:
        from scan_shift import cell_models, physical_models
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        if args.drop_reset:
            netlist = drop_reset(netlist, args.drop_reset, work)
        sources = [cell_models(args.lib_dir, work), ROOT / "tests/scan/icg_models.v",
                   physical_models(netlist, work), netlist]
    else:
        # the kit's clock gate model is read where it lies
        kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
        rtl_dir = Path(args.rtl_dir)
        design = [elaborate(work, rtl_dir)] if args.slang else sorted(rtl_dir.glob("*.sv"))
        if not design:
            fail(f"no RTL in {rtl_dir}")
        sources = design + ["-l", kit / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    sources = [ROOT / "rtl/models/fakeram7_64x256.sv", HERE / "reset4_tb.sv"] + sources

    image = work / "reset4.vvp"
    build = subprocess.run([compiler, "-g2012", "-s", "reset4_tb", "-o", str(image)] + [str(s) for s in sources],
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = sorted({line for line in (build.stdout + build.stderr).splitlines()
                         if ": error:" in line or "sorry:" in line and "ifnone" not in line})
        for line in errors[:40]:
            print(f"  {line}")
        fail(f"Icarus did not build the design ({len(errors)} distinct messages, the first 40 above, "
             f"log {work / 'build.log'})")

    result = subprocess.run([runner, "-n", str(image)], capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "sim.log").write_text(log)
    lines = [line for line in log.splitlines() if line.startswith("RESET4")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not any(line.startswith("RESET4 PASS") for line in lines):
        fail(f"see {work / 'sim.log'}")


if __name__ == "__main__":
    main()
