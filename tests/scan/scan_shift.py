#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist and compare each chain's
length and inversion with the chain description that the stitching wrote.

Usage: scan_shift.py (--netlist NETLIST.v | --odb DATABASE.odb) --chains scan_chains.txt --work DIR
                     [--lib-dir DIR] [--jobs N]
"""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PORTS = 16
MARGIN = 256


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    flops = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 7 and words[0] == "chain":
            index = int(words[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} described twice")
            chains[index] = {"domain": words[2], "length": int(words[3]), "inverting": int(words[4])}
        elif len(words) == 4 and words[0] == "flop":
            flops[int(words[1])] = flops.get(int(words[1]), 0) + 1
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    if sorted(chains) != list(range(PORTS)):
        fail(f"{path}: chains {sorted(chains)} described, {PORTS} expected")
    for index, chain in chains.items():
        if flops.get(index, 0) != chain["length"]:
            fail(f"{path}: chain {index} lists {flops.get(index, 0)} flops for a length of {chain['length']}")
        if chain["inverting"] != chain["length"] % 2:
            fail(f"{path}: chain {index} of {chain['length']} flops cannot have inversion {chain['inverting']}")
    return chains


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def cell_models(lib_dir, work):
    libraries = sorted(Path(lib_dir).glob("asap7sc7p5t_*_SS_*.lib*"))
    if not libraries:
        fail(f"no slow-corner Liberty in {lib_dir}")
    models = work / "cells.v"
    if models.exists() and all(models.stat().st_mtime > lib.stat().st_mtime for lib in libraries):
        return models
    # clock gates have no function in Liberty and come from icg_models.v
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libraries)
    script += f"write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], work / "cells.log")
    return models


def physical_models(netlist, work):
    # taps, fill and decap have no signal pin and simulate as empty modules
    physical = work / "physical.v"
    names = sorted(set(re.findall(r"\b((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\b", netlist.read_text())))
    text = "".join(f"module {name}();\nendmodule\n" for name in names)
    if not physical.exists() or physical.read_text() != text:
        physical.write_text(text)
    return physical


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--odb")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib-dir", default=str(ROOT / "build/flow/lib"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.odb:
        netlist = work / (Path(args.odb).stem + ".v")
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {Path(args.odb).resolve()}\nwrite_verilog {netlist.resolve()}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], work / "write_netlist.log")
    else:
        netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    models = cell_models(args.lib_dir, work)

    physical = physical_models(netlist, work)

    # build
    binary = work / "obj" / "Vscan_shift_tb"
    sources = [HERE / "scan_shift_tb.sv", HERE / "icg_models.v", models,
               ROOT / "rtl/models/fakeram7_64x256.sv", physical, netlist]
    if not binary.exists() or any(source.stat().st_mtime > binary.stat().st_mtime for source in sources):
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
             "--Mdir", str(work / "obj"), "-o", "Vscan_shift_tb"] + [str(source) for source in sources],
            work / "build.log")

    # a random word per cycle, long enough for the longest chain
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(PORTS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))

    log = work / "shift.log"
    run([str(binary), f"+pattern={work / 'pattern.hex'}", f"+cycles={cycles}"], log)
    out = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"OUT (\d+) ([0-9a-fA-F]{4})", line)
        if match:
            out[int(match.group(1))] = int(match.group(2), 16)
        elif line.startswith("SHIFT DONE"):
            done = True
        elif line.startswith("SHIFT ERROR"):
            fail(line)
    if not done or sorted(out) != list(range(cycles)):
        fail(f"the simulation printed {len(out)} of {cycles} cycles, see {log}")

    # a chain of n flops shows scan_in at scan_out after the n-th edge, inverted when n is odd
    misses = 0
    print(f"{'chain':>5} {'domain':<9} {'described':>9} {'measured':>9} {'inversion':>9}  result")
    for index in range(PORTS):
        chain = chains[index]
        bits_in = [(word >> index) & 1 for word in pattern]
        bits_out = [(word >> index) & 1 for word in out.values()]
        found = []
        for lag in range(cycles - MARGIN // 2):
            for inverted in (0, 1):
                if all(bits_out[t] == bits_in[t - lag] ^ inverted for t in range(lag, cycles)):
                    found.append((lag + 1, inverted))
        if len(found) == 1:
            length, inverted = found[0]
            good = length == chain["length"] and inverted == chain["inverting"]
            measured = f"{length:>9} {inverted:>9}"
        else:
            good = False
            measured = f"{'none' if not found else 'several':>9} {'-':>9}"
        misses += not good
        print(f"{index:>5} {chain['domain']:<9} {chain['length']:>9} {measured}  {'pass' if good else 'FAIL'}")

    if misses:
        fail(f"{misses} of {PORTS} chains differ from {args.chains}")
    print(f"SCAN SHIFT PASS: {PORTS} chains, {sum(chain['length'] for chain in chains.values())} flops")


if __name__ == "__main__":
    main()
