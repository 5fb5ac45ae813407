#!/usr/bin/env python3
"""Clock tree figures of the dcu block in both modes at the slow and fast corners."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")


def run_session(database, mode, corner, spef_dir, parasitics, limits, out_dir, timeout):
    name = f"{mode}_{corner}"
    rows = os.path.join(out_dir, f"{name}.tsv")
    log = os.path.join(out_dir, f"{name}.log")
    if os.path.exists(rows):
        os.remove(rows)
    insertion_limit, skew_limit, arrival_limit = limits
    environment = dict(os.environ, CLOCK_DB=database, CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_ROWS=rows,
                       CLOCK_INSERTION_LIMIT=str(insertion_limit), CLOCK_SKEW_LIMIT=str(skew_limit),
                       CLOCK_ARRIVAL_LIMIT=str(arrival_limit), CLOCK_PARASITICS=parasitics)
    if spef_dir:
        environment["CLOCK_SPEF"] = os.path.join(spef_dir, f"{corner}.spef")
    with open(log, "w") as output:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", SCRIPT],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, "time-out", None, log
    if not os.path.exists(rows):
        return name, result.returncode, None, log
    with open(rows) as table:
        return name, result.returncode, [line.rstrip("\n").split("\t") for line in table], log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database with a built clock tree")
    parser.add_argument("--spef-dir", help="folder with CORNER.spef for each corner; else placement estimates")
    parser.add_argument("--insertion-limit", type=float, default=3.5,
                        help="insertion delay limit in ns (3.5 for the routed block; lower for an earlier stage)")
    parser.add_argument("--skew-limit", type=float, default=0.6, help="skew limit in ns within each domain")
    parser.add_argument("--arrival-limit", type=float, default=0.6,
                        help="limit in ns on the arrival difference between two video clocks")
    parser.add_argument("--parasitics", choices=["placement", "global_routing"], default="placement",
                        help="estimate to use when no extracted parasitics are given")
    parser.add_argument("--out", default="build/scripts/clock_report", help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()

    if not os.path.exists(args.database):
        print(f"clock report: {args.database} does not exist")
        return 1
    if args.spef_dir and args.parasitics != "placement":
        print("clock report: give either extracted parasitics or an estimate, not both")
        return 1
    if args.spef_dir:
        missing = [corner for corner in CORNERS if not os.path.exists(os.path.join(args.spef_dir, f"{corner}.spef"))]
        if missing:
            print(f"clock report: no parasitics for {', '.join(missing)} in {args.spef_dir}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # One corner per openroad session, four sessions of one thread each.
    with ThreadPoolExecutor(max_workers=4) as pool:
        limits = (args.insertion_limit, args.skew_limit, args.arrival_limit)
        jobs = [pool.submit(run_session, args.database, mode, corner, args.spef_dir, args.parasitics, limits, args.out,
                            args.timeout)
                for mode in MODES for corner in CORNERS]
        sessions = [job.result() for job in jobs]

    # Each session gives four domain rows and six pair rows, and a func session a row for the pixel pins.
    failed = []
    domains = []
    pairs = []
    pixels = []
    for name, code, rows, log in sessions:
        if rows is None:
            failed.append(f"{name}: no figures ({code}), see {log}")
            continue
        expected = 11 if name.startswith("func_") else 10
        if code == 0 and len(rows) != expected:
            failed.append(f"{name}: {len(rows)} rows of figures instead of {expected}, see {log}")
        if code != 0:
            with open(log) as output:
                misses = [line[5:].strip() for line in output if line.startswith("MISS ")]
            failed.extend(f"{name}: {miss}" for miss in misses or [f"exit {code}, see {log}"])
        tables = {"domain": domains, "pair": pairs, "pins": pixels}
        for row in rows:
            if row[0] not in tables:
                failed.append(f"{name}: cannot read the row {row}, see {log}")
                continue
            tables[row[0]].append(row[1:])

    print(f"Clock report of {args.database}")
    if args.spef_dir:
        print(f"Parasitics extracted, from {args.spef_dir}")
    elif args.parasitics == "global_routing":
        print("Parasitics estimated from the global route")
    else:
        print("Parasitics estimated from placement, since no extracted ones were given")
    print()
    print(f"{'mode':6} {'corner':13} {'domain':10} {'sinks':>6} {'insertion_ns':>13} {'skew_ns':>8}  result")
    for mode, corner, domain, sinks, insertion, skew, result in domains:
        print(f"{mode:6} {corner:13} {domain:10} {sinks:>6} {float(insertion):13.3f} {float(skew):8.3f}  {result}")
    print()
    print(f"{'mode':6} {'corner':13} {'launch':10} {'capture':10} {'endpoints':>9} {'arrival_diff_ns':>16} "
          f"{'setup_slack_ns':>15} {'hold_slack_ns':>14}  result")
    for mode, corner, launch, capture, endpoints, difference, setup, hold, result in pairs:
        figures = [f"{float(value):.3f}" if value != "-" else "-" for value in (difference, setup, hold)]
        print(f"{mode:6} {corner:13} {launch:10} {capture:10} {endpoints:>9} {figures[0]:>16} {figures[1]:>15} "
              f"{figures[2]:>14}  {result}")
    print()
    print(f"{'mode':6} {'corner':13} {'outputs':8} {'ports':>6} {'timed':>6} {'hold_slack_ns':>14} {'worst_port':14} "
          f"{'negative':>9}  result")
    for mode, corner, ports, timed, worst, port, negative, result in pixels:
        figure = f"{float(worst):.3f}" if worst != "-" else "-"
        print(f"{mode:6} {corner:13} {'pix_*':8} {ports:>6} {timed:>6} {figure:>14} {port:14} {negative:>9}  {result}")
    print()
    print(f"Limits: skew {args.skew_limit:g} ns, insertion {args.insertion_limit:g} ns, arrival difference "
          f"{args.arrival_limit:g} ns, slack not negative "
          f"(pixel pins: hold in func).")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"clock report: FAIL, logs in {args.out}")
        return 1
    print("clock report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
