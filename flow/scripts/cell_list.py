#!/usr/bin/env python3
"""Write the run-time copy of the ASAP7 Liberty that holds only the approved cell list.

Usage: cell_list.py PLATFORM_LIB_DIR OUT_DIR

The copy keeps the kit's file names, so that the platform's lists follow it once LIB_DIR
points at OUT_DIR. Cells are only removed, never changed.
"""

import gzip
import re
import sys
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def removed(name, flavour):
    base = name.split("_ASAP7_")[0]
    if "xp33" in base:
        return "one-third drive"
    if base in ("FAx1", "HAxp5"):
        return "adder cell"
    if flavour == "SLVT" and SEQUENTIAL.match(base):
        return "slvt sequential"
    return None


def kit_file(lib_dir, group, flavour, corner):
    # the kit has two SIMPLE_RVT_FF views; the platform reads the 211120 one
    found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
    found = [path for path in found if "250407" not in path.name]
    if len(found) != 1:
        sys.exit(f"cell_list: expected one kit file for {group} {flavour} {corner}, found {len(found)}")
    return found[0]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=1) as handle:
            handle.write(text)
    else:
        path.write_text(text)


def cell_spans(text):
    # (name, start, end) of every top-level cell group, by brace depth outside comments and strings
    spans = []
    token = re.compile(r'/\*.*?\*/|"[^"]*"|\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{|[{}]', re.S)
    depth = 0
    start = None
    name = None
    for match in token.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word.startswith('"'):
            continue
        if match.group(1):
            if depth == 1:
                name = match.group(1)
                start = match.start()
            depth += 1
        elif word == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 1 and start is not None:
                spans.append((name, start, match.end()))
                start = None
    if depth != 0:
        raise ValueError("unbalanced braces")
    return spans


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lib_dir = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    kept_names = set()
    removed_rows = set()
    seen = {"one-third drive": 0, "adder cell": 0, "slvt sequential": 0}

    for flavour in FLAVOURS:
        for group in GROUPS:
            for corner in CORNERS:
                source = kit_file(lib_dir, group, flavour, corner)
                text = read_text(source)
                spans = cell_spans(text)
                if not spans:
                    sys.exit(f"cell_list: no cells read from {source}")
                pieces = []
                last = 0
                for name, start, end in spans:
                    reason = removed(name, flavour)
                    if reason:
                        seen[reason] += 1
                        removed_rows.add(f"{name}\t{reason}")
                        pieces.append(text[last:start])
                        last = end
                    else:
                        kept_names.add(name)
                pieces.append(text[last:])
                write_text(out_dir / source.name, "".join(pieces))

    for reason, count in seen.items():
        if count == 0:
            sys.exit(f"cell_list: the rule '{reason}' removed nothing, so the kit is not the expected one")

    (out_dir / "approved_cells.txt").write_text("\n".join(sorted(kept_names)) + "\n")
    (out_dir / "removed_cells.txt").write_text("\n".join(sorted(removed_rows)) + "\n")
    print(f"cell_list: {len(kept_names)} cells kept, {len(removed_rows)} removed, in {out_dir}")


if __name__ == "__main__":
    main()
