#!/usr/bin/env python3
"""Crossing report of the dcu block: clock pairs and asynchronous crossings at ss and ff, as reStructuredText."""

import argparse
import os
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor

from handoff_run import identity, missing_nets, openroad

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_report.tcl")
ARRIVAL_TARGET = 0.6

# Registers outside one reset that load from logic the other reset clears, from the RTL's structure
RESET_CROSSINGS = [
    ("``commit_toggle``, ``hold_cfg``, ``hold_regions`` (ring side)", "``rst_ring_n``",
     "the node's write strobe and the staging registers",
     "the ring side sees the ring reset two ``clk_ring`` edges late and on an edge; commits stop at the first edge "
     "that sees it and the staging registers clear one edge later, so a commit is taken whole or not at all"),
    ("``status_copy``, ``crc_copy`` (ring side)", "both",
     "the status toggle, cleared by ``rst_video_n``",
     "copies stop at the first ``clk_ring`` edge that sees the late video reset, and the cleared toggle reaches the "
     "copy enable one stage later; the snapshot it copies has no reset"),
    ("``u_commit_ack_sync``, ``u_status_sync`` (ring side)", "both",
     "the video side's acknowledge and status toggles",
     "a toggle cleared by ``rst_video_n`` is an ordinary toggle change into a two-flop synchronizer, and what follows "
     "it on the ring side takes the video reset late, as above"),
    ("``status_snapshot``, ``status_crc`` (video side)", "both",
     "the frame counters and CRC values, cleared by ``rst_video_n``",
     "they load only at a snapshot, which waits until the ring side has copied the last one, so no copy is in flight "
     "when they change"),
    ("``pending_cfg``, ``pending_regions``, ``u_commit_sync`` (video side)", "``rst_ring_n``",
     "the hold registers and the commit toggle",
     "the ring reset clears neither, so it never reaches them"),
]


def crossing_entries(config):
    with open(config, "rb") as text:
        entries = tomllib.load(text).get("crossing", [])
    if not entries:
        raise SystemExit(f"crossing report: {config} has no [[crossing]] entries")
    kept = []
    for index, entry in enumerate(entries):
        if "func" not in entry.get("modes", ["func"]):
            continue
        for key in ("scheme", "from", "reason"):
            if key not in entry:
                raise SystemExit(f"crossing report: [[crossing]] entry {index} of {config} has no {key}")
        kept.append(dict(entry, index=index))
    return kept


def run_corner(database, spef_dir, entries_file, corner, out, timeout):
    rows_file = os.path.join(out, f"{corner}.tsv")
    log = os.path.join(out, f"{corner}.log")
    if os.path.exists(rows_file):
        os.remove(rows_file)
    status = openroad(SCRIPT, {"CROSSING_DB": database, "CROSSING_SPEF": os.path.join(spef_dir, f"{corner}.spef"),
                               "CROSSING_CORNER": corner, "CROSSING_ENTRIES": entries_file,
                               "CROSSING_ROWS": rows_file}, log, timeout)
    rows = []
    if status == 0 and os.path.exists(rows_file):
        with open(rows_file) as table:
            rows = [line.rstrip("\n").split("\t") for line in table]
    return corner, status, rows, log


def number(text):
    return None if text == "-" else float(text)


def paragraph(text):
    return textwrap.fill(text, width=118, break_on_hyphens=False, break_long_words=False).splitlines() + [""]


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final database")
    parser.add_argument("--signoff-dir", required=True, help="sign-off's output folder of the same run")
    parser.add_argument("--spef-dir", help="folder with CORNER.spef, by default the sign-off folder's parasitics")
    parser.add_argument("--config", default="signoff/dcu.toml", help="sign-off configuration with the crossings")
    parser.add_argument("--limits", default="signoff/dcu.limits.toml", help="sign-off limits with the crossing bound")
    parser.add_argument("--run", required=True, help="name of the run that made the database, as in runs/")
    parser.add_argument("--doc", default="doc/crossings.rst")
    parser.add_argument("--out", default="build/scripts/crossing_report", help="folder for the sessions' logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    spef_dir = args.spef_dir or os.path.join(args.signoff_dir, "parasitics")
    needed = [args.database, args.config, args.limits]
    needed += [os.path.join(spef_dir, f"{corner}.spef") for corner in CORNERS]
    absent = [path for path in needed if not os.path.exists(path)]
    if absent:
        print(f"crossing report: FAIL, missing {', '.join(absent)}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    header, failures = identity(args.run, args.database, args.signoff_dir)
    with open(args.limits, "rb") as limits:
        bound = tomllib.load(limits)["timing"]["max_delay_ns"]

    entries = crossing_entries(args.config)
    entries_file = os.path.join(args.out, "entries.tsv")
    with open(entries_file, "w") as listing:
        for entry in entries:
            to_names = " ".join(entry.get("to", []))
            listing.write(f"{entry['index']}\t{entry['scheme']}\t{' '.join(entry['from'])}\t{to_names}\n")

    # One session a corner, one thread each
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        jobs = [pool.submit(run_corner, args.database, spef_dir, entries_file, corner, args.out, args.timeout)
                for corner in CORNERS]
        sessions = [job.result() for job in jobs]

    pairs, directions, rows_of_entry, syncs, unmatched = [], [], {}, {}, {}
    for corner, status, rows, log in sessions:
        if status != 0 or not rows:
            failures.append(f"{corner}: the session gave no figures ({status}), see {log}")
            continue
        unmatched[corner] = missing_nets(log)
        for row in rows:
            kind, fields = row[0], row[1:]
            if kind == "syncs":
                syncs[corner] = fields
            elif kind == "pair":
                pairs.append([corner] + fields)
            elif kind == "direction":
                directions.append([corner] + fields)
            elif kind == "entry":
                rows_of_entry.setdefault(int(fields[0]), []).append([corner] + fields[1:])
            else:
                failures.append(f"{corner}: unknown row {row}")
    if failures and not pairs:
        for line in failures:
            print(f"FAIL {line}")
        return 1

    # Clock pairs
    pair_rows = []
    for corner, launch, capture, endpoints, launches, captures, mean, worst, setup, hold, hold_ends in pairs:
        if endpoints == "0":
            reverse = [row for row in pairs if row[0] == corner and row[1] == capture and row[2] == launch]
            if not reverse or reverse[0][3] == "0":
                failures.append(f"{corner}: no timed path between {launch} and {capture}")
            pair_rows.append([corner, f"``{launch}``", f"``{capture}``", "0", "-", "-", "-", "-", "no paths"])
            continue
        result = "met"
        if abs(float(worst)) > ARRIVAL_TARGET or float(setup) < 0 or float(hold) < 0:
            result = "MISS"
            failures.append(f"{corner}: {launch} to {capture}: arrival difference {float(worst):.3f} ns, "
                            f"setup slack {float(setup):.3f} ns, hold slack {float(hold):.3f} ns")
        pair_rows.append([corner, f"``{launch}``", f"``{capture}``", endpoints, f"{float(mean):+.3f}",
                          f"{float(worst):+.3f}", f"{float(setup):.3f}", f"{float(hold):.3f}", result])

    # Directions between clk_ring and the video clocks
    direction_rows = []
    for corner, launch, capture, endpoints, bounded, worst, ports in directions:
        if launch == capture:
            continue
        launch_name = f"``{launch}``"
        if launch == "port":
            launch = "input ports " + ", ".join(ports.split())
            launch_name = ", ".join(f"``{port}``" for port in ports.split())
        result = "met"
        if bounded != endpoints:
            result = "MISS"
            failures.append(f"{corner}: {launch} to {capture}: {int(endpoints) - int(bounded)} of {endpoints} ends "
                            f"are not under the {bound} ns bound")
        elif float(worst) < 0:
            result = "MISS"
            failures.append(f"{corner}: {launch} to {capture}: the {bound} ns bound misses by {-float(worst):.3f} ns")
        direction_rows.append([corner, launch_name, f"``{capture}``", endpoints, bounded, f"{float(worst):.3f}",
                               result])

    # Entries of the sign-off configuration
    entry_rows = []
    for entry in entries:
        found = rows_of_entry.get(entry["index"], [])
        if len(found) != len(sessions):
            failures.append(f"entry {entry['index']} ({entry['scheme']} from {' '.join(entry['from'])}): "
                            f"figures from {len(found)} of {len(sessions)} sessions")
        for corner, scheme, ends, clocked, bounded, stopped, worst, sync_names, problem in found:
            result = "met"
            if problem:
                result = "MISS"
                failures.append(f"{corner}: entry {entry['index']} ({scheme}): {problem}")
            elif bounded != clocked:
                result = "MISS"
                failures.append(f"{corner}: entry {entry['index']} ({scheme}): {int(clocked) - int(bounded)} ends "
                                f"are not under the {bound} ns bound")
            elif worst != "-" and float(worst) < 0:
                result = "MISS"
                failures.append(f"{corner}: entry {entry['index']} ({scheme}): the {bound} ns bound misses by "
                                f"{-float(worst):.3f} ns")
            names = ", ".join(f"``{name}``" for name in sync_names.split()) or "none"
            from_names = ", ".join(f"``{name}``" for name in entry["from"])
            to_names = ", ".join(f"``{name}``" for name in entry.get("to", [])) or "any"
            ends_text = ends + (f" ({stopped} stop at a constant)" if stopped != "0" else "")
            entry_rows.append([corner, scheme, from_names, to_names, ends_text, names,
                               "-" if worst == "-" else f"{float(worst):.3f}", result])

    # Document
    verdict = f", sign-off verdict {header['verdict']}" if header["verdict"] else ""
    lines = [
        f".. Generated by scripts/crossing_report.py (make crossing-report) from run {header['run']}, commit "
        f"{header['commit']}{verdict}.",
        f"   Database {header['database']} (sha256 {header['digest']}), parasitics {os.path.abspath(spef_dir)}.",
        "   Edit the generator, not this file.",
        "",
        "Tunduru-DCU clock crossings",
        "===========================",
        "",
    ]
    lines += paragraph(
        f"These are the figures of run {header['run']} (commit {header['commit']}) in functional mode, on the final "
        "database with sign-off's extracted parasitics, one session a corner. ``clk_fetch``, ``clk_pair`` and "
        "``clk_quad`` are one synchronous family whose paths are timed with single-cycle checks, and ``clk_ring`` is "
        "asynchronous to all three. Scan shift puts every register on ``clk_fetch`` and has no crossing.")
    lines += ["Clock pairs", "-----------", ""]
    lines += paragraph(
        "Each pair is given from launching to capturing clock. The mean difference is the mean clock arrival at the "
        "capturing registers of the pair's paths less the mean at the launching registers in their fan-in. The "
        "worst difference is the largest between a capturing register and any launching register in its fan-in, "
        "late against late and early against early, and it is the figure held to the specification's "
        f"{ARRIVAL_TARGET} ns. The endpoints include clock gate enables, which count for slack only.")
    lines += table("Clock arrival difference and slack per pair",
                   ["Corner", "Launch", "Capture", "Endpoints", "Mean difference (ns)", "Worst difference (ns)",
                    "Setup slack (ns)", "Hold slack (ns)", "Result"], pair_rows, [14, 11, 11, 9, 11, 11, 10, 10, 8])
    lines += ["Asynchronous crossings", "----------------------", ""]
    lines += paragraph(
        f"Every path between ``clk_ring`` and a video clock, and every path from a reset pin, is bounded at {bound} ns "
        "with ``set_max_delay -ignore_clock_latency`` and has no hold check. The bound is below the shortest video "
        "period, so a held bus has settled before its toggle leaves the second synchronizer stage. "
        "The first table gives each direction, where an input port counts under the clock that its input delay "
        "names.")
    lines += table("Paths between clk_ring and the video clocks",
                   ["Corner", "Launch", "Capture", "Endpoints", "Under the bound", "Worst slack (ns)", "Result"],
                   direction_rows, [14, 14, 14, 10, 10, 12, 8])
    lines += paragraph(
        "The next table takes the crossing entries of the sign-off configuration one by one. The "
        "synchronizers are the ``dcu_sync`` instances found in the final database: for a synchronizer or a reset, "
        "the one whose first stage each path ends on, and for qualified data, the ones in the fan-in of the "
        "capturing register's data pin or of the enable of its clock gate.")
    lines += table("Crossing entries", ["Corner", "Scheme", "From", "To", "Endpoints", "Synchronizers",
                                        "Worst slack (ns)", "Result"], entry_rows, [12, 10, 20, 16, 9, 22, 8, 6])
    lines += ["The reasons given in the sign-off configuration:", ""]
    for entry in entries:
        lines += textwrap.wrap(f"* Entry {entry['index']} ({entry['scheme']}): {entry['reason']}.", width=118,
                               subsequent_indent="  ", break_long_words=False)
    lines += [""]
    lines += ["Reset crossings", "---------------", ""]
    lines += paragraph(
        "Both resets are asserted asynchronously, and each can start while the other domain runs. These registers "
        "sit outside one reset and load from logic that the other reset clears. The list follows the RTL's "
        "structure, and the report does not search the database for it.")
    lines += table("Registers outside one reset", ["Registers", "Outside", "Load from", "Why it is safe"],
                   [list(row) for row in RESET_CROSSINGS], [24, 10, 22, 44])
    all_syncs = sorted(set(name for names in syncs.values() for name in names))
    lines += paragraph(f"The database holds {len(all_syncs)} ``dcu_sync`` instances: "
                       + ", ".join(f"``{name}``" for name in all_syncs) + ".")
    for nets in sorted({tuple(nets) for nets in unmatched.values() if nets}):
        corners = " and ".join(corner for corner in sorted(unmatched) if tuple(unmatched[corner]) == nets)
        lines += paragraph(f"At {corners}, {len(nets)} nets of the parasitics were not found in the database by "
                           "name, so they are timed without their wires: " + ", ".join(f"``{net}``" for net in nets)
                           + ".")
    if failures:
        lines += ["Misses", "------", ""]
        for line in failures:
            lines += textwrap.wrap(f"* {line}", width=118, subsequent_indent="  ", break_long_words=False)
        lines += [""]
    with open(args.doc, "w") as document:
        document.write("\n".join(lines))

    print(f"crossing report of run {header['run']} ({header['commit']}), {header['database']}, written to {args.doc}")
    for line in failures:
        print(f"MISS {line}")
    if failures:
        print(f"crossing report: FAIL, {len(failures)} misses, logs in {args.out}")
        return 1
    print("crossing report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
