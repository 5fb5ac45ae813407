#!/usr/bin/env python3
"""Port-level tests of the walk at the top of the VA space, back-pressure and the discard after a cut line, run with
Verilator on tests/port_tb.sv, and the directed test of the register file's automatic commit after a video reset and
of a ring reset at a commit edge, run with Icarus."""

import argparse
import json
import os
import shutil
import subprocess
import sys

import kit_models

# name: plusargs of tests/port_tb.sv
PORT_TESTS = {
    "walk_top": ["+test=walk_top"],
    "walk_lower": ["+test=walk_lower"],
    "queue_stall": ["+test=queue_stall"],
    "slow_reply": ["+test=slow_reply"],
    "late_discard": ["+test=late_discard"],
}
COMMIT_RESET_SOURCES = ["rtl/dcu_pkg.sv", "rtl/dcu_sync.sv", "rtl/dcu_clock_gate.sv", "rtl/dcu_ring_registers.sv",
                        "tests/commit_reset_tb.sv"]
ALL = [*PORT_TESTS, "commit_reset"]


def run(command, log_path, timeout):
    """Runs one tool into its log and returns an error line, or None."""
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.CalledProcessError as error:
        return f"{command[0]} exited with {error.returncode}, see {log_path}"
    except subprocess.TimeoutExpired:
        return f"{command[0]} ran out of {timeout} s, see {log_path}"
    return None


def verdict(name, log_path, label, pass_line):
    """Prints the test's own lines and returns whether its last one is the pass line."""
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.startswith(label)]
    for line in lines[:24]:
        print(line)
    if len(lines) > 24:
        print(f"... {len(lines) - 24} more lines in {log_path}")
    if not lines or lines[-1] != pass_line:
        print(f"{name}: FAIL")
        return False
    print(f"{name}: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help=f"some of {' '.join(ALL)}, all by default")
    parser.add_argument("--out", default="build/tests/port")
    parser.add_argument("--timeout", type=int, default=110, help="seconds for each tool run")
    parser.add_argument("--patch", help="a patch applied to a copy of rtl/ first")
    args = parser.parse_args()
    tests = args.tests or ALL
    unknown = [name for name in tests if name not in ALL]
    if unknown:
        parser.error(f"unknown tests {' '.join(unknown)}")
    os.makedirs(args.out, exist_ok=True)

    missing = [tool for tool in ("verilator", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print(f"port tests: {', '.join(missing)} not found")
        print("port tests: FAIL")
        return 1

    # RTL files are taken from a patched copy of rtl/ when a patch is given
    def source(path):
        return path
    if args.patch:
        copy = os.path.join(args.out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree("rtl", os.path.join(copy, "rtl"))
        with open(args.patch) as patch:
            result = subprocess.run(["patch", "-p1", "-d", copy], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"port tests: {args.patch} does not apply\n{result.stdout}{result.stderr}")
            print("port tests: FAIL")
            return 1

        def source(path):
            return os.path.join(copy, path) if path.startswith("rtl/") else path

    failed = []

    # One Verilator model for every case of the top-level bench
    port_names = [name for name in tests if name in PORT_TESTS]
    if port_names:
        with open("design.json") as design:
            sources = [source(path) for path in json.load(design)["files"]]
        kit = os.path.join(kit_models.PDK_ROOT, "sky130A", "libs.ref")
        cells = os.path.join(kit, "sky130_fd_sc_hd", "verilog")
        model_dir = os.path.join(args.out, "obj")
        build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "port_tb", "-Mdir", model_dir, "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "tb/dcu_tb_pkg.sv", "tb/ring_master.sv", "tests/port_tb.sv", *sources,
                 "-v", os.path.join(cells, "primitives.v"), "-v", os.path.join(cells, "sky130_fd_sc_hd.v"),
                 *[os.path.join(kit, "sky130_sram_macros", "verilog", f"{name}.v") for name in kit_models.SRAMS]]
        build_log = os.path.join(args.out, "verilator.log")
        error = run(build, build_log, 600)
        if error:
            print(f"port tests: {error}")
            print(kit_models.log_errors(build_log))
            failed += port_names
            port_names = []
        for name in port_names:
            log_path = os.path.join(args.out, f"{name}.log")
            error = run([os.path.join(model_dir, "Vport_tb"), *PORT_TESTS[name]], log_path, args.timeout)
            if error:
                print(f"{name}: {error}")
            if not verdict(name, log_path, "PORT ", f"PORT PASS {name}") or error:
                failed.append(name)

    # Directed test of the register file with the kit's clock gate
    if "commit_reset" in tests:
        simulation = os.path.join(args.out, "commit_reset.vvp")
        log_path = os.path.join(args.out, "commit_reset.log")
        error = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "commit_reset_tb", "-o", simulation,
                     *map(source, COMMIT_RESET_SOURCES), *kit_models.cell_models()], log_path, args.timeout)
        if not error:
            error = run(["vvp", "-n", simulation], log_path, args.timeout)
        if error:
            print(f"commit_reset: {error}")
            print(kit_models.log_errors(log_path))
        if error or not verdict("commit_reset", log_path, "COMMIT RESET", "COMMIT RESET PASS"):
            failed.append("commit_reset")

    if args.patch:
        print(f"port tests with {args.patch}")
    print(f"port tests: {len(tests) - len(failed)} of {len(tests)} passed" + (f", failed {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
