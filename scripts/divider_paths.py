#!/usr/bin/env python3
"""Everything that the divider flops drive, traced through the netlist of a database."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD, so the script runs itself again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

DIVIDER = re.compile(r"^u_clocks/u_(pair|quad)_divider/divided")
TEST_MUX = re.compile(r"^u_clocks/u_(fetch|pair|quad|ring)_mux/u_cell$")
SEQUENTIAL = re.compile(r"__(s?e?df|s?dl|dlclkp|sdlclkp|dlx)")


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or bool(SEQUENTIAL.search(master.getName()))


def trace(start):
    """Input pins and ports where the paths from one flop's outputs stop"""
    ends = set()
    seen = set()
    queue = [iterm.getNet() for iterm in start.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            ends.add(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if is_sequential(inst) or TEST_MUX.match(inst.getName()):
                ends.add(("pin", pin))
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    queue.append(output.getNet())
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    dividers = [inst for inst in block.getInsts() if DIVIDER.match(inst.getName())]
    if len(dividers) != 2:
        print(f"FAIL: expected 2 divider flops, found {len(dividers)}")
        return 1

    # Allowed ends
    # A divider flop may feed a divider flop (its own toggle, and the quad divider's enable from the pair divider)
    # and a test mux, whose output is a clock root. Any other end is a data path from a divider flop.
    failures = 0
    print(f"{'divider':45s} {'end':55s} result")
    for divider in dividers:
        for kind, name in sorted(trace(divider)):
            owner = name.rsplit("/", 1)[0]
            allowed = kind == "pin" and (DIVIDER.match(owner) or TEST_MUX.match(owner))
            failures += not allowed
            print(f"{divider.getName():45s} {kind + ' ' + name:55s} {'ok' if allowed else 'DATA PATH'}")
    if failures:
        print(f"FAIL: {failures} ends outside the dividers and the test muxes")
        return 1
    print("PASS: the divider flops drive only the dividers and the test muxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
