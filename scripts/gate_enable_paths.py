#!/usr/bin/env python3
"""Everything that the clock gates' enable counter and enables drive, traced through the netlist of a database."""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD, so the script runs itself again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

COUNTER = "u_clocks/gate_count"
FORWARD_FLOP = "u_clocks/forward_clock"
GATES = ["u_clocks/u_fetch_gate/u_cell", "u_clocks/u_pair_gate/u_cell", "u_clocks/u_quad_gate/u_cell"]
ENABLED_GATES = GATES[1:]
SEQUENTIAL = re.compile(r"__(s?e?df|s?dlclkp|dl[rx][bt][np])")


def is_sequential(inst):
    master = inst.getMaster()
    return master.isBlock() or bool(SEQUENTIAL.search(master.getName()))


def is_buffer(inst):
    """One signal input, as a buffer, an inverter or a delay cell has"""
    return sum(iterm.isInputSignal() for iterm in inst.getITerms()) == 1


def trace(nets, from_logic):
    """Input pins of registers, clock gates and macros, and output ports, where the paths from some nets stop, each
    with a flag for a path through logic other than buffers"""
    ends = set()
    seen = set()
    queue = [(net, from_logic) for net in nets]
    while queue:
        net, through_logic = queue.pop()
        if (net.getName(), through_logic) in seen:
            continue
        seen.add((net.getName(), through_logic))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ends.add(("port", bterm.getName(), through_logic))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_sequential(inst):
                ends.add(("pin", f"{inst.getName()}/{iterm.getMTerm().getName()}", through_logic))
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    queue.append((output.getNet(), through_logic or not is_buffer(inst)))
    return ends


def allowed(kind, name, through_logic, counters, forward):
    """The reason why an end is allowed, or None for a data path"""
    # In shift each flop's Q feeds the next scan input of its chain, directly or through buffers.
    if kind == "port":
        return "scan" if name.startswith("scan_out[") and not through_logic else None
    owner, pin = name.rsplit("/", 1)
    if owner in GATES and pin == "GATE":
        return "gate enable"
    if owner == forward and pin == "D":
        return "forwarded clock"
    if owner in counters and pin == "D":
        return "counter"
    if pin == "SCD" and not through_logic:
        return "scan"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()

    # Counter, forwarded-clock flop and gates by name
    # Synthesis names a flop after its register, but it may merge or rebuild the counter, so a missing name fails
    # rather than leaving nothing to trace.
    counters = sorted(inst.getName() for inst in block.getInsts()
                      if inst.getName().startswith(COUNTER) and is_sequential(inst))
    forwards = [inst.getName() for inst in block.getInsts()
                if inst.getName().startswith(FORWARD_FLOP) and is_sequential(inst)]
    missing = [name for name in GATES if block.findInst(name) is None]
    if not counters:
        print(f"FAIL: no enable counter flop {COUNTER}* in {args.database}; synthesis may have merged or renamed it")
        return 1
    if len(forwards) != 1:
        print(f"FAIL: found {len(forwards)} forwarded-clock flops {FORWARD_FLOP}*, expected 1")
        return 1
    if missing:
        print(f"FAIL: clock gates {', '.join(missing)} are missing")
        return 1
    forward = forwards[0]
    print(f"enable counter flops: {', '.join(counters)}")

    # Starts
    # Each counter flop's outputs, and the nets on the GATE pins of the clk_pair and clk_quad gates. The clk_fetch
    # gate's enable is a tie and is not traced. An enable is the output of logic, so it may feed no scan input.
    starts = []
    for name in counters:
        inst = block.findInst(name)
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        starts.append((name, nets, False))
    for name in ENABLED_GATES:
        net = block.findInst(name).findITerm("GATE").getNet()
        if net is None:
            print(f"FAIL: {name}/GATE is not connected")
            return 1
        starts.append((f"net {net.getName()}", [net], True))

    # Ends
    failures = 0
    reached = set()
    print(f"{'start':40s} {'end':60s} result")
    for start, nets, from_logic in starts:
        for kind, name, through_logic in sorted(trace(nets, from_logic)):
            reason = allowed(kind, name, through_logic, counters, forward)
            failures += reason is None
            if start in counters:
                reached.add(name)
            print(f"{start:40s} {kind + ' ' + name:60s} {reason or 'DATA PATH'}")

    # The counter must reach both enables and the forwarded-clock flop, or the trace above proves nothing.
    unreached = [pin for pin in [f"{name}/GATE" for name in ENABLED_GATES] + [f"{forward}/D"] if pin not in reached]
    for pin in unreached:
        print(f"FAIL: the enable counter does not reach {pin}")
    if failures:
        print(f"FAIL: {failures} ends outside the clock gates' enables, the forwarded-clock flop, the counter and "
              f"the scan chains")
    if failures or unreached:
        return 1
    print("PASS: the enable counter and the gate enables drive only the clock gates, the forwarded-clock flop, the "
          "counter and the scan chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
