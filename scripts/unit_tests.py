#!/usr/bin/env python3
"""Directed Icarus simulations with the kit's models, for what the top-level bench cannot see: the clock unit's resets,
gated clocks, phases and forwarded clock, clk_pair_out at the port in scan capture and shift, the SRAM wrappers' write
ports and the translation cache's results in reset."""

import argparse
import json
import os
import shutil
import subprocess
import sys

import kit_models
from reset_check import guard_macros

# name: testbench, its top, its RTL (None for the whole design), and the project's models that replace kit cells
TESTS = {
    "clock_resets": ("tests/clock_resets_tb.sv", "clock_resets_tb",
                     ["rtl/dcu_sync.sv", "rtl/dcu_clock_gate.sv", "rtl/dcu_clock_mux.sv", "rtl/dcu_clocks.sv"], []),
    "test_mode_clocks": ("tests/test_mode_clocks_tb.sv", "test_mode_clocks_tb", None, []),
    "sram_ports": ("tests/sram_ports_tb.sv", "sram_ports_tb",
                   ["rtl/dcu_sram_256x32.sv", "rtl/dcu_sram_512x32.sv"], []),
    "tlb_reset": ("tests/tlb_reset_tb.sv", "tlb_reset_tb",
                  ["rtl/dcu_clock_gate.sv", "rtl/dcu_sram_512x32.sv", "rtl/dcu_tlb.sv"], []),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--patch", help="a patch applied to a copy of the RTL first")
    parser.add_argument("--out", help="default build/tests/TEST")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    bench, top, sources, models = TESTS[args.test]
    whole_design = sources is None
    if whole_design:
        with open("design.json") as design:
            sources = json.load(design)["files"]
    out = args.out or os.path.join("build", "tests", args.test)
    os.makedirs(out, exist_ok=True)
    label = args.test.replace("_", " ").upper()

    if args.patch:
        copy = os.path.join(out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
            shutil.copy(source, os.path.join(copy, source))
        with open(args.patch) as patch:
            result = subprocess.run(["patch", "-p1", "-d", copy], stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"{args.test}: {args.patch} does not apply\n{result.stdout}{result.stderr}")
            return 1
        sources = [os.path.join(copy, source) for source in sources]

    # Icarus 13.0 stops on an internal assertion in rtl/dcu_walker.sv, so a test of the whole design runs it as Yosys
    # elaborates it, with the kit's cells and macros kept as instances, the same way as scripts/reset_check.py.
    commands = []
    if whole_design:
        elaborated = os.path.join(out, "dcu_elaborated.v")
        kit = os.path.join(kit_models.PDK_ROOT, "sky130A", "libs.ref")
        libraries = [os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")] + [
            os.path.join(kit, "sky130_sram_macros", "lib", f"{name}_TT_1p8V_25C.lib") for name in kit_models.SRAMS]
        script = "".join(f"read_liberty -lib {path}; " for path in libraries) + (
            f"read_slang {' '.join(sources)} --top dcu; hierarchy -top dcu; proc; bwmuxmap; opt_clean; "
            f"write_verilog -noattr {elaborated}")
        commands.append(["yosys", "-q", "-p", script])
        sources = [elaborated]

    simulation = os.path.join(out, f"{args.test}.vvp")
    log_path = os.path.join(out, f"{args.test}.log")
    commands.append(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", *guard_macros(models), "-s", top,
                     "-o", simulation, bench, *sources, *models, *kit_models.cell_models(),
                     *kit_models.sram_models(out)])
    commands.append(["vvp", "-n", simulation])
    try:
        with open(log_path, "w") as log:
            for command in commands:
                subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.CalledProcessError as error:
        print(f"{args.test}: {error.cmd[0]} exited with {error.returncode}, see {log_path}")
        print(kit_models.log_errors(log_path))
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"{args.test}: {error.cmd[0]} ran out of {args.timeout} s, see {log_path}")
        return 1

    # Icarus reports a failed immediate assertion in the RTL as ERROR with its file and line.
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    results = [line for line in lines if line.startswith(label + " ")]
    assertions = [line for line in lines if line.startswith("ERROR:")]
    print(f"{args.test}" + (f" with {args.patch}" if args.patch else ""))
    for line in results[:20] + assertions[:10]:
        print(line)
    if len(results) > 20:
        print(f"... {len(results) - 20} more lines in {log_path}")
    if assertions:
        print(f"{len(assertions)} failed assertions in {log_path}")
    if f"{label} PASS" not in results or assertions:
        print(f"{args.test}: FAIL")
        return 1
    print(f"{args.test}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
