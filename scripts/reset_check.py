#!/usr/bin/env python3
"""Four-state Icarus run of the dcu RTL, as Yosys elaborates it: no control output may be unknown once the resets have
acted."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import kit_models

HERE = os.path.dirname(os.path.abspath(__file__))
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def guard_macros(model_files):
    """Include guards of the kit's models that the project's own models replace."""
    defines = []
    for path in model_files:
        with open(path) as model:
            for name in MODULE.findall(model.read()):
                defines.append(f"-D{name.upper()}_FUNCTIONAL_V")
    return defines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/dcu.toml", help="its [sim] models replace kit cells")
    parser.add_argument("--patch", action="append", default=[],
                        help="patch (-p1) applied to a copy of the RTL before the run; may be repeated")
    parser.add_argument("--cycles", type=int, default=40000,
                        help="clk_fetch cycles after the resets rise (the default reaches the first active lines)")
    parser.add_argument("--out", default="build/scripts/reset_check")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(args.design) as design:
        sources = json.load(design)["files"]
    with open(args.config, "rb") as config:
        models = tomllib.load(config).get("sim", {}).get("models", [])

    if args.patch:
        copy = os.path.join(args.out, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            os.makedirs(os.path.join(copy, os.path.dirname(source)), exist_ok=True)
            shutil.copy(source, os.path.join(copy, source))
        for path in args.patch:
            with open(path) as patch:
                result = subprocess.run(["patch", "-p1", "-d", copy], stdin=patch, capture_output=True, text=True)
            if result.returncode != 0:
                print(f"reset check: {path} does not apply\n{result.stdout}{result.stderr}")
                return 1
        sources = [os.path.join(copy, source) for source in sources]

    # Icarus 13.0 stops on an internal assertion (elab_expr.cc) at a member of an unpacked array of packed
    # structures in rtl/dcu_walker.sv, so Yosys elaborates the RTL first: read_slang, proc and bwmuxmap keep every
    # register with its reset or without one as written, and the kit's cells and macros stay instances, read as
    # black boxes from their Liberty. Icarus then runs that elaborated design in four states.
    elaborated = os.path.join(args.out, "dcu_elaborated.v")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    libraries = [os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")] + [
        os.path.join(kit, "sky130_sram_macros", "lib", f"{name}_TT_1p8V_25C.lib")
        for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
    elaborate_script = "".join(f"read_liberty -lib {path}; " for path in libraries) + (
        f"read_slang {' '.join(sources)} --top dcu; hierarchy -top dcu; proc; bwmuxmap; opt_clean; "
        f"write_verilog -noattr {elaborated}")
    elaborate_command = ["yosys", "-q", "-p", elaborate_script]

    # The kit's cells in the wrappers run at zero delay, except the delay cells, which the project models.
    simulation = os.path.join(args.out, "reset_check.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", *guard_macros(models),
        "-s", "reset_check_tb", "-o", simulation,
        os.path.join(HERE, "reset_check_tb.sv"), elaborated, *models,
        *kit_models.cell_models(), *kit_models.sram_models(args.out),
    ]
    log_path = os.path.join(args.out, "reset_check.log")
    try:
        with open(log_path, "w") as log:
            subprocess.run(elaborate_command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            subprocess.run(compile_command, check=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            subprocess.run(["vvp", "-n", simulation, f"+cycles={args.cycles}"], check=True, stdout=log,
                           stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.CalledProcessError as error:
        print(f"reset check: {error.cmd[0]} exited with {error.returncode}, see {log_path}")
        print(kit_models.log_errors(log_path))
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"reset check: {error.cmd[0]} ran out of {args.timeout} s, see {log_path}")
        return 1

    # The kit's SRAM models print every access, so only the bench's lines and failed assertions are read. Icarus
    # reports a failed immediate assertion as ERROR with the file and line.
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    results = [line for line in lines if line.startswith("RESET ")]
    assertions = [line for line in lines if line.startswith("ERROR:")]
    print(f"Reset check of the RTL in {args.design}" + "".join(f" with {path}" for path in args.patch))
    for line in results + assertions[:10]:
        print(line)
    if assertions:
        print(f"{len(assertions)} failed assertions in {log_path}")
    if "RESET PASS" not in results or assertions:
        print("reset check: FAIL")
        return 1
    print("reset check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
