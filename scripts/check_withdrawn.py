#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : netlist check for withdrawn cell instances
# ============================================================================
"""Count instances of withdrawn cells in Verilog netlists or OpenDB files.

Exits 1 when any netlist holds a withdrawn instance, and 2 when a netlist
cannot be read.
"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def withdrawn_cells(list_path):
    cells = {}
    with open(list_path, encoding="utf-8") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            if row["status"] == "withdrawn":
                cells[row["cell"]] = row["rule"]
    if not cells:
        sys.exit("check_withdrawn: no withdrawn cell in " + list_path)
    return cells


# Instance masters
def verilog_masters(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                         re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "function",
                "task", "always", "initial", "if", "else", "case", "for", "begin", "end"}
    masters = Counter()
    for match in pattern.finditer(text):
        if match.group(1) not in keywords:
            masters[match.group(1)] += 1
    return masters


def odb_masters(path):
    script = (
        "import openroad, odb, sys\n"
        "db = odb.dbDatabase.create()\n"
        "odb.read_db(db, sys.argv[1])\n"
        "block = db.getChip().getBlock()\n"
        "for inst in block.getInsts():\n"
        "    print('MASTER', inst.getMaster().getName())\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script_path, path],
                                capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script_path)
    masters = Counter(line.split()[1] for line in result.stdout.splitlines()
                      if line.startswith("MASTER "))
    if result.returncode != 0 or not masters:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError("openroad could not read " + path)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog (.v) or OpenDB (.odb) files")
    parser.add_argument("--list", default=os.path.join(ROOT, "flow", "qualified_cells.csv"))
    arguments = parser.parse_args()

    withdrawn = withdrawn_cells(arguments.list)
    status = 0
    for path in arguments.netlists:
        try:
            masters = odb_masters(path) if path.endswith(".odb") else verilog_masters(path)
        except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
            print("ERROR %s: %s" % (path, error))
            status = max(status, 2)
            continue
        if not masters:
            print("ERROR %s: no instance found" % path)
            status = max(status, 2)
            continue

        found = {cell: count for cell, count in masters.items() if cell in withdrawn}
        total = sum(masters.values())
        if found:
            status = max(status, 1)
            print("FAIL %s: %d withdrawn of %d instances" % (path, sum(found.values()), total))
            for cell, count in sorted(found.items()):
                print("  %-24s %6d  %s" % (cell, count, withdrawn[cell]))
        else:
            print("PASS %s: 0 withdrawn of %d instances" % (path, total))
    return status


if __name__ == "__main__":
    sys.exit(main())
