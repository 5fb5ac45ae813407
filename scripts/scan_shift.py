#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a dcu netlist in Icarus and check what comes out, and that clk_pair_out
carries the scan clock in shift and in capture."""

import argparse
import os
import re
import subprocess
import sys

import kit_models

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_IN = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.MULTILINE)


def read_chains(path):
    """Chain number -> instance names in shift order, from the flow's tab-separated chain list."""
    chains = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, position, instance = int(fields[0]), int(fields[2]), fields[3]
            flops = chains.setdefault(chain, [])
            if position != len(flops):
                raise ValueError(f"{path}:{number}: chain {chain} has position {position} after {len(flops)} flops")
            flops.append(instance)
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise ValueError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def netlist_name(instance):
    # The database escapes brackets in instance names, the netlist writes them as they are.
    return re.sub(r"\\(.)", r"\1", instance)


def write_include(chains, path):
    with open(path, "w") as include:
        include.write("// Chain lengths and flops, written by scripts/scan_shift.py\n\n")
        include.write("task automatic load_lengths();\n")
        for chain, flops in sorted(chains.items()):
            include.write(f"  length[{chain}] = {len(flops)};\n")
        include.write("endtask\n\n")
        include.write("task automatic check_flops(input int cycle);\n")
        for chain, flops in sorted(chains.items()):
            for position, instance in enumerate(flops):
                include.write(f"  check_flop({chain}, {position}, dut.\\{netlist_name(instance)} .Q, cycle);\n")
        include.write("endtask\n")


def write_netlist(database, path):
    script = path + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {path}\n")
    subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                   check=True, stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist (.v), or a database (.odb) whose netlist is written first")
    parser.add_argument("--chains", default="build/flow/results/scan_chains.tsv", help="chain list of the flow")
    parser.add_argument("--out", default="build/scripts/scan_shift", help="folder for the simulation")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run together")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            print(f"scan shift: {path} does not exist")
            return 1
    netlist = args.netlist
    if netlist.endswith(".odb"):
        netlist = os.path.join(args.out, "netlist.v")
        write_netlist(args.netlist, netlist)

    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        print(f"scan shift: {error}")
        return 1
    with open(netlist) as source:
        ports = SCAN_IN.search(source.read())
    if not ports or int(ports.group(1)) + 1 != len(chains):
        found = int(ports.group(1)) + 1 if ports else 0
        print(f"scan shift: the netlist has {found} scan_in ports for {len(chains)} chains")
        return 1
    write_include(chains, os.path.join(args.out, "scan_chains.svh"))

    # Kit models with a unit delay on every flop, so the zero-delay clock tree never races the data.
    simulation = os.path.join(args.out, "scan_shift.vvp")
    longest = max(len(flops) for flops in chains.values())
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
        f"-DSCAN_CHAINS={len(chains)}", f"-DSCAN_LONGEST={longest}", "-I", args.out,
        "-s", "scan_shift_tb", "-o", simulation,
        os.path.join(HERE, "scan_shift_tb.sv"),
        *kit_models.cell_models(), *kit_models.sram_models(args.out), netlist,
    ]
    log_path = os.path.join(args.out, "scan_shift.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(compile_command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            subprocess.run(["vvp", "-n", simulation], check=True, stdout=log, stderr=subprocess.STDOUT,
                           timeout=args.timeout)
    except subprocess.CalledProcessError as error:
        print(f"scan shift: {error.cmd[0]} exited with {error.returncode}, see {log_path}")
        print(kit_models.log_errors(log_path))
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"scan shift: {error.cmd[0]} ran out of {args.timeout} s, see {log_path}")
        return 1

    # The kit's SRAM models print their accesses, so only the bench's own lines are read.
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.startswith("SCAN ")]
    print(f"Scan shift of {args.netlist} with {args.chains}")
    for line in lines:
        print(line)
    chain_lines = [line for line in lines if line.startswith("SCAN CHAIN")]
    clock_lines = [line for line in lines if re.match(r"SCAN CLOCK OUT (shift|capture) ", line)]
    if "SCAN PASS" not in lines or len(chain_lines) != len(chains) or len(clock_lines) != 2:
        print("scan shift: FAIL")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
