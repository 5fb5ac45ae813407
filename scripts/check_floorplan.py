#!/usr/bin/env python3
"""Hold the placed dcu block and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb lives inside OpenROAD, so the script runs itself again under its Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

FIFO_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
TLB_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
DOMAINS = ["clk_fetch", "clk_pair", "clk_quad", "clk_ring"]
CHAINS = 8
HALO_UM = 10.0
MACRO_GAP_UM = 60.0
UTILIZATION = (0.44, 0.55)
ASPECT_RATIO = 1.6
SITE_WIDTH = 0.46

PIN_RULES = [
    (r"m_axi_", "north", "met2"),
    (r"(pix_|clk_pair_out$)", "east", "met3"),
    (r"(ring_|fault_)", "west", "met3"),
    (r"(clk_fetch|clk_ring|rst_|test_mode|scan_)", "south", "met2"),
]

FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
CLOCK_ROOTS = {
    "u_clocks/u_fetch_gate/u_cell": "clk_fetch",
    "u_clocks/u_pair_gate/u_cell": "clk_pair",
    "u_clocks/u_quad_gate/u_cell": "clk_quad",
    "u_clocks/u_ring_mux/u_cell": "clk_ring",
}
FORWARD_FLOP = "u_clocks/forward_clock"


class Check:
    def __init__(self):
        self.failures = []
        self.passed = []

    def rule(self, name, problems):
        if problems:
            for problem in problems[:20]:
                self.failures.append(f"{name}: {problem}")
            if len(problems) > 20:
                self.failures.append(f"{name}: {len(problems) - 20} more")
        else:
            self.passed.append(name)


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def gap_ok(gap):
    return abs(gap) < 0.005 or gap >= MACRO_GAP_UM


def macros_of(block, master, prefix):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and inst.getName().startswith(prefix)]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


def check_macros(block, check):
    core = block.getCoreArea()
    plane0 = macros_of(block, FIFO_MASTER, "u_fifo0/")
    plane1 = macros_of(block, FIFO_MASTER, "u_fifo1/")
    tlb = macros_of(block, TLB_MASTER, "u_tlb/")
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    if len(plane0) != 4 or len(plane1) != 4 or len(tlb) != 1 or len(blocks) != 9:
        problems.append(f"found {len(plane0)} + {len(plane1)} FIFO macros, {len(tlb)} translation macro, "
                        f"{len(blocks)} blocks in all")
        check.rule("macros found", problems)
        return None
    check.rule("macros found", [])

    # Orientation and rows
    problems = []
    middle = (core.yMin() + core.yMax()) / 2
    for inst in plane0:
        if inst.getOrient() != "MX" or inst.getBBox().yMin() < middle:
            problems.append(f"{inst.getName()} is {inst.getOrient()} in the "
                            f"{'north' if inst.getBBox().yMin() >= middle else 'south'}, expected MX in the north")
    for inst in plane1:
        if inst.getOrient() != "R0" or inst.getBBox().yMax() > middle:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, expected R0 in the south")
    for row in (plane0, plane1):
        if len({inst.getBBox().yMin() for inst in row}) != 1:
            problems.append(f"{row[0].getName().split('/')[0]} macros are not in one row")
    box = tlb[0].getBBox()
    if tlb[0].getOrient() != "R0" or box.yMin() < plane1[0].getBBox().yMax() \
            or box.yMax() > plane0[0].getBBox().yMin() or box.xMax() > (core.xMin() + core.xMax()) / 2:
        problems.append(f"{tlb[0].getName()} is {tlb[0].getOrient()} and not R0 in the west of the middle band")
    check.rule("macro orientation and rows", problems)

    # Spacing and grid
    problems = []
    site_width = block.getRows()[0].getSite().getWidth()
    for inst in blocks:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        edges = [box.xMin() - core.xMin(), core.xMax() - box.xMax(), box.yMin() - core.yMin(), core.yMax() - box.yMax()]
        for gap in edges:
            if not gap_ok(um(gap, block)):
                problems.append(f"{inst.getName()} is {um(gap, block):.2f} um from the core edge")
        for other in blocks:
            if other.getName() <= inst.getName():
                continue
            other_box = other.getBBox()
            dx = max(other_box.xMin() - box.xMax(), box.xMin() - other_box.xMax())
            dy = max(other_box.yMin() - box.yMax(), box.yMin() - other_box.yMax())
            if not gap_ok(um(max(dx, dy), block)):
                problems.append(f"{inst.getName()} and {other.getName()} are {um(max(dx, dy), block):.2f} um apart")
        steps = (um(box.yMax(), block) - 0.8) / 6.9
        if abs(steps - round(steps)) * 6.9 > 0.005:
            problems.append(f"{inst.getName()} top edge {um(box.yMax(), block):.3f} um is off the 6.9 um grid")
        if (box.xMin() - core.xMin()) % site_width != 0:
            problems.append(f"{inst.getName()} x {um(box.xMin(), block):.3f} um is off the site grid")
    for inst in plane0 + plane1:
        box = inst.getBBox()
        east = [other.getBBox().xMin() - box.xMax() for other in blocks
                if other.getBBox().xMin() >= box.xMax()
                and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()]
        east_gap = min(east + [core.xMax() - box.xMax()])
        if um(east_gap, block) < MACRO_GAP_UM:
            problems.append(f"{inst.getName()} has {um(east_gap, block):.2f} um on its east side for its read address")
    check.rule("macro spacing and grid", problems)
    return plane0, plane1, tlb, blocks


def check_keepouts(block, macros, check, legalized):
    plane0, plane1, tlb, blocks = macros
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    problems = []
    zones = []
    for inst in blocks:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for inst in block.getInsts():
        if not legalized or inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                problems.append(f"{inst.getName()} lies in the halo of {name}")
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                problems.append(f"row {row.getName()} runs into the halo of {name}")
    check.rule("macro halos", problems)

    problems = []
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for row in (plane0, plane1):
        for west, east in zip(row, row[1:]):
            west_box = west.getBBox()
            east_box = east.getBBox()
            if um(east_box.xMin() - west_box.xMax(), block) > 2 * MACRO_GAP_UM:
                continue
            covered = [box for box in soft
                       if box.xMin() >= west_box.xMax() and box.xMax() <= east_box.xMin()
                       and box.yMin() <= west_box.yMin() + halo and box.yMax() >= west_box.yMax() - halo]
            if not covered:
                problems.append(f"no soft blockage over the channel between {west.getName()} and {east.getName()}")
    check.rule("channel blockages", problems)


def check_size(block, check):
    core = block.getCoreArea()
    width = core.xMax() - core.xMin()
    height = core.yMax() - core.yMin()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getPlacementStatus() != "NONE" and not re.search(r"__(fill|decap)", inst.getMaster().getName()))
    utilization = area / (width * height)
    problems = []
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        problems.append(f"utilization {100 * utilization:.1f}% is outside {100 * UTILIZATION[0]:.0f} to "
                        f"{100 * UTILIZATION[1]:.0f}%")
    die = block.getDieArea()
    die_width = die.xMax() - die.xMin()
    die_height = die.yMax() - die.yMin()
    if abs(die_width - ASPECT_RATIO * die_height) > SITE_WIDTH * block.getDbUnitsPerMicron():
        problems.append(f"die is {um(die_width, block):.2f} x {um(die_height, block):.2f} um, not {ASPECT_RATIO}:1 "
                        f"to within one site with the long side north")
    check.rule("core size and utilization", problems)
    print(f"die {um(die_width, block):.2f} x {um(die_height, block):.2f} um, core {um(width, block):.1f} x "
          f"{um(height, block):.1f} um, utilization {100 * utilization:.1f}%")


def check_pins(block, check):
    die = block.getDieArea()
    problems = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in PIN_RULES if re.match(rule[0], name)), None)
        if rule is None:
            problems.append(f"{name} belongs to no interface")
            continue
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            problems.append(f"{name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        sides = {"west": shape.xMin() <= die.xMin(), "east": shape.xMax() >= die.xMax(),
                 "south": shape.yMin() <= die.yMin(), "north": shape.yMax() >= die.yMax()}
        side = [key for key, touches in sides.items() if touches]
        layer = shape.getTechLayer().getName()
        if side != [rule[1]] or layer != rule[2]:
            problems.append(f"{name} is on {'/'.join(side) or 'no edge'} {layer}, expected {rule[1]} {rule[2]}")
    check.rule("pin sides and layers", problems)


def check_layers(block, config, check):
    tech = block.getDataBase().getTech()
    problems = []
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    low, high = (layer.getName() if layer is not None else "unset" for layer in (low, high))
    if (low, high) != ("met1", "met4"):
        problems.append(f"the database routes signals on {low} to {high}")
    for path in config:
        with open(path) as settings:
            for number, line in enumerate(settings, 1):
                setting = re.match(r"\s*(export\s+)?(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)", line)
                if setting and setting.group(3) != {"MIN": "met1", "MAX": "met4"}[setting.group(2)]:
                    problems.append(f"{path}:{number} sets {setting.group(2)}_ROUTING_LAYER to {setting.group(3)}")
                layers = re.search(r"set_routing_layers.*-signal\s+(\S+)", line)
                if layers and layers.group(1) != "met1-met4":
                    problems.append(f"{path}:{number} routes signals on {layers.group(1)}")
    stripe = 5 * block.getDbUnitsPerMicron()
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getSWires():
            problems.append(f"{name} has no grid")
            continue
        # Short shapes are the landing pads of via stacks, which may sit on any layer.
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()) < stripe:
                    continue
                layer = shape.getTechLayer().getName()
                wide = shape.xMax() - shape.xMin() >= shape.yMax() - shape.yMin()
                if layer not in ("met1", "met4", "met5") or wide != (layer != "met4"):
                    problems.append(f"{name} has a {'horizontal' if wide else 'vertical'} {layer} shape at "
                                    f"({um(shape.xMin(), block):.2f}, {um(shape.yMin(), block):.2f})")
    check.rule("routing and grid layers", problems)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(net, cache, depth=0):
    if net.getName() in cache:
        return cache[net.getName()]
    driver = driver_of(net)
    if driver is None or depth > 40:
        domain = None
    elif driver.getInst().getName() in CLOCK_ROOTS:
        domain = CLOCK_ROOTS[driver.getInst().getName()]
    else:
        inst = driver.getInst()
        inputs = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None}
        if CLOCK_GATE.search(inst.getMaster().getName()):
            domain = clock_domain(inputs["CLK"], cache, depth + 1)
        elif len(inputs) == 1:
            domain = clock_domain(list(inputs.values())[0], cache, depth + 1)
        else:
            domain = None
    cache[net.getName()] = domain
    return domain


def is_buffer(inst):
    """One input and one output, as a buffer, an inverter or a delay cell has."""
    if FLOP.match(inst.getMaster().getName()):
        return False
    pins = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    return sum(iterm.isInputSignal() for iterm in pins) == 1 and sum(iterm.isOutputSignal() for iterm in pins) == 1


def through_buffers(net, depth=0):
    """The input pins and ports that a net reaches directly or through buffers."""
    reached = [(bterm.getName(), None) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and depth < 64:
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
            if output:
                reached += through_buffers(output[0].getNet(), depth + 1)
        else:
            reached.append((inst.getName(), iterm.getMTerm().getName()))
    return reached


def source_port(net, cache, depth=0):
    """The port that drives a net directly or through buffers."""
    if net.getName() in cache:
        return cache[net.getName()]
    port = None
    if net.getBTerms():
        port = net.getBTerms()[0].getName()
    else:
        driver = driver_of(net)
        if driver is not None and depth < 200 and is_buffer(driver.getInst()):
            inputs = [iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            if inputs and inputs[0] is not None:
                port = source_port(inputs[0], cache, depth + 1)
    cache[net.getName()] = port
    return port


def check_scan(block, chain_path, check):
    flops = {inst.getName(): inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())}
    scan = {name for name, inst in flops.items() if SCAN_FLOP.match(inst.getMaster().getName())}

    # Flops kept out of the chains: the forwarded-clock flop and the first stage of each two-flop synchronizer
    forward = {name for name in flops if name.startswith(FORWARD_FLOP)}
    kept = set(forward)
    by_parent = {}
    for name, inst in flops.items():
        by_parent.setdefault(name.rsplit("/", 1)[0], []).append(inst)
    first_stages = set()
    for pair in by_parent.values():
        if len(pair) != 2:
            continue
        for first, second in (pair, pair[::-1]):
            net = first.findITerm("Q").getNet()
            if net is None or net.getBTerms():
                continue
            loads = [iterm for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"]
            if len(loads) == 1 and loads[0] == second.findITerm("D"):
                first_stages.add(first.getName())
    kept |= first_stages

    problems = []
    if len(forward) != 1:
        problems.append(f"found {len(forward)} forwarded-clock flops {FORWARD_FLOP}*, expected 1")
    for name in sorted(set(flops) - scan - kept):
        problems.append(f"{name} ({flops[name].getMaster().getName()}) is neither a scan flop nor kept out")
    for name in sorted(kept & scan):
        problems.append(f"{name} is the forwarded-clock flop or a synchronizer first stage but was made a scan flop")
    check.rule("scan flops", problems)

    # Chain list
    listed = {}
    with open(chain_path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{chain_path}: cannot read line {line!r}")
            listed.setdefault(int(fields[0]), []).append((int(fields[2]), fields[3], fields[1]))

    # Chains as wired
    cache = {}
    problems = []
    chained = {}
    domain_chains = {domain: 0 for domain in DOMAINS}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] is missing or unconnected")
            continue
        order = []
        net = port.getNet()
        ending = None
        while True:
            reached = [item for item in through_buffers(net) if item[1] == "SCD" or item[0] == f"scan_out[{index}]"]
            if len(reached) != 1:
                problems.append(f"chain {index} branches or stops after {len(order)} flops: {reached[:4]}")
                break
            name, pin = reached[0]
            if pin is None:
                ending = name
                break
            if name in chained or name in order:
                problems.append(f"chain {index} reaches {name} a second time")
                break
            order.append(name)
            net = block.findInst(name).findITerm("Q").getNet()
            if net is None:
                problems.append(f"chain {index} stops at {name}, whose Q is open")
                break
        for name in order:
            chained[name] = index
        domains = {clock_domain(block.findInst(name).findITerm("CLK").getNet()
                                if block.findInst(name).findITerm("CLK") is not None
                                else block.findInst(name).findITerm("CLK_N").getNet(), cache) for name in order}
        if len(domains) != 1 or None in domains:
            problems.append(f"chain {index} has clocks {sorted(str(domain) for domain in domains)}")
        elif ending is not None:
            domain_chains[domains.pop()] += 1
        if order and order[-1] in first_stages:
            problems.append(f"chain {index} ends on synchronizer first stage {order[-1]}")
        expected = [entry[1] for entry in sorted(listed.get(index, []))]
        if expected != order:
            problems.append(f"chain {index} as wired ({len(order)} flops) differs from the chain list "
                            f"({len(expected)} flops)")
    for name in sorted(scan - set(chained)):
        problems.append(f"scan flop {name} is in no chain")
    if set(listed) - set(range(CHAINS)):
        problems.append(f"the chain list names chains {sorted(set(listed) - set(range(CHAINS)))}")
    check.rule("scan chains", problems)

    problems = []
    counts = {domain: 0 for domain in DOMAINS}
    sources = {}
    for name in chained:
        inst = block.findInst(name)
        pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
        counts[clock_domain(pin.getNet(), cache)] += 1
        enable = inst.findITerm("SCE").getNet()
        if enable is None or source_port(enable, sources) != "scan_en":
            problems.append(f"{name} SCE is not driven from scan_en")
    total = sum(counts.values())
    for domain in DOMAINS:
        share = CHAINS * counts[domain] / total if total else 0
        if domain_chains[domain] < 1 or (domain_chains[domain] > 1 and abs(domain_chains[domain] - share) > 1):
            problems.append(f"{domain} has {domain_chains[domain]} chains for {counts[domain]} of {total} flops")
    check.rule("chains per domain and scan enable", problems)
    shares = [f"{domain} {counts[domain]} flops in {domain_chains[domain]} chains" for domain in DOMAINS]
    print("scan: " + ", ".join(shares) + f", {len(kept)} flops kept out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", nargs="?", default="build/flow/results/3_3_place.odb",
                        help="placed database, with its scan chains stitched")
    parser.add_argument("--chains", help="chain list (default: scan_chains.tsv beside the database)")
    parser.add_argument("--config", nargs="*", help="flow settings (default: flow/*.mk and flow/*.tcl)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalized yet, so cells in halos are not judged")
    args = parser.parse_args()
    if args.chains is None:
        args.chains = os.path.join(os.path.dirname(args.db), "scan_chains.tsv")
    if args.config is None:
        args.config = sorted(glob.glob("flow/*.mk") + glob.glob("flow/*.tcl"))
        if not args.config:
            print("FAIL: no flow settings in flow/")
            return 1

    check = Check()
    for path in [args.db, args.chains] + args.config:
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()

    check_size(block, check)
    macros = check_macros(block, check)
    if macros is not None:
        check_keepouts(block, macros, check, not args.global_placement)
        if args.global_placement:
            print("note: cells are not legalized yet, so only rows are held out of the macro halos")
    check_pins(block, check)
    check_layers(block, args.config, check)
    check_scan(block, args.chains, check)

    for name in check.passed:
        print(f"pass: {name}")
    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {len(check.passed)} rules passed, {len(check.failures)} failures")
    return 1 if check.failures or macros is None else 0


if __name__ == "__main__":
    sys.exit(main())
