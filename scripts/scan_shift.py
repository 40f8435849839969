#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : gate-level scan shift simulation in Verilator
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "verif" / "scan_shift"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

SCAN_PORTS = ("core_clk", "bx_clk", "core_rst_n", "bx_rst_n", "scan_en", "test_mode",
              "scan_in", "scan_out")
CHAINS = 5


def fail(message):
    print(f"SCAN_SHIFT FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain descriptions
# ----------------------------------------------------------------------------

def read_chains(spec):
    """Chain lengths from one description, counted once per listed instance."""
    instances, _, path = spec.rpartition("=")
    copies = len(instances.split(",")) if instances else 1
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            index, domain, length = int(fields[1]), fields[2], int(fields[3])
            chains[index] = (domain, length * copies)
    return chains


def chain_lengths(specs):
    lengths = [0] * CHAINS
    domains = [None] * CHAINS
    for spec in specs:
        for index, (domain, length) in read_chains(spec).items():
            if index >= CHAINS:
                fail(f"chain {index} in {spec} is out of range")
            if domains[index] not in (None, domain):
                fail(f"chain {index} is on {domains[index]} and {domain}")
            domains[index] = domain
            lengths[index] += length
    missing = [index for index in range(CHAINS) if domains[index] is None]
    if missing:
        fail(f"chains {missing} not described")
    return lengths, domains


# ----------------------------------------------------------------------------
# Design under test
# ----------------------------------------------------------------------------

def top_ports(netlists, top):
    """Direction, range and name of each port of the top module."""
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?(\\\S+|\w+)\s*;")
    for netlist in netlists:
        inside = False
        ports = []
        for line in Path(netlist).read_text().splitlines():
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if inside:
                if re.match(r"^\s*endmodule", line):
                    return ports
                match = pattern.match(line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    fail(f"module {top} not found")


def write_dut(path, ports, top):
    names = {name for _, _, name in ports}
    for name in SCAN_PORTS:
        if name not in names:
            fail(f"{top} has no port {name}")
    lines = [
        "module scan_shift_dut (",
        "  input        core_clk,",
        "  input        bx_clk,",
        "  input        core_rst_n,",
        "  input        bx_rst_n,",
        "  input        scan_en,",
        "  input        test_mode,",
        f"  input  [{CHAINS - 1}:0] scan_in,",
        f"  output [{CHAINS - 1}:0] scan_out",
        ");",
        f"  {top} u_dut (",
    ]
    connections = []
    for direction, _, name in ports:
        if name in SCAN_PORTS:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_cell_models(path, libraries, macro_libraries):
    """Combinational cells from Liberty, less the ones that the bench models."""
    own = re.findall(r"^module\s+(\w+)", (BENCH / "scan_cells.sv").read_text(), re.M)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += [f"read_liberty -lib {lib}" for lib in macro_libraries]
    script += ["setattr -mod -unset blackbox =A:blackbox", f"write_verilog -noattr {path}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True,
                            text=True, env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        fail(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    # Macros only need their ports, and their outputs stay at 0
    kept = []
    for module in re.split(r"(?m)^(?=module )", Path(path).read_text()):
        name = re.match(r"module\s+(\w+)", module)
        if name is None or name.group(1) not in own:
            kept.append(module)
    Path(path).write_text("".join(kept).replace("(* blackbox *)", ""))


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist, repeated for lower levels")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain description, as FILE or INSTANCES=FILE for lower levels")
    parser.add_argument("--liberty", action="append", default=None,
                        help="Liberty of the standard cells")
    parser.add_argument("--macro-liberty", action="append", default=None,
                        help="Liberty of macros, modelled by their ports")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    libraries = args.liberty or [str(STDCELL_LIB)]
    macros = [lib for lib in (args.macro_liberty or [str(SRAM_LIB)]) if lib]

    lengths, domains = chain_lengths(args.chains)
    for index in range(CHAINS):
        print(f"chain {index} {domains[index]} expected length {lengths[index]}")

    write_dut(out / "scan_shift_dut.sv", top_ports(args.netlist, args.top), args.top)
    write_cell_models(out / "cells_liberty.v", libraries, macros)

    build = ["verilator", "--binary", "--timing", "-j", str(args.threads),
             "--build-jobs", str(args.threads), "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "-CFLAGS", "-O1", "--Mdir", str(out / "obj"), "--top-module", "scan_shift_tb",
             str(BENCH / "scan_cells.sv"), str(out / "cells_liberty.v")]
    build += [str(Path(netlist).resolve()) for netlist in args.netlist]
    build += [str(out / "scan_shift_dut.sv"), str(BENCH / "scan_shift_tb.sv")]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {out / 'build.log'}")

    run = [str(out / "obj" / "Vscan_shift_tb"), "+verilator+rand+reset+2"]
    run += [f"+length{index}={length}" for index, length in enumerate(lengths)]
    result = subprocess.run(run, capture_output=True, text=True)
    (out / "run.log").write_text(result.stdout + result.stderr)

    resets = [line for line in result.stdout.splitlines() if line.startswith("SCAN_RESET")]
    for line in result.stdout.splitlines():
        if line.startswith("CHAIN"):
            print(line)
    if resets:
        print(f"{len(resets)} flops saw a reset during shift, first: {resets[0]}")
    finished = "SCAN_SHIFT DONE" in result.stdout or "SCAN_SHIFT FAIL" in result.stdout
    if result.returncode != 0 or not finished:
        fail(f"shift run did not end, see {out / 'run.log'}")
    if "SCAN_SHIFT FAIL" in result.stdout or resets:
        fail(f"bits lost or domains reset, see {out / 'run.log'}")
    print(f"SCAN_SHIFT PASS {sum(lengths)} flops in {CHAINS} chains")


if __name__ == "__main__":
    main()
