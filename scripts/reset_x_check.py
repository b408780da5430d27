# ============================================================================
# reset_x_check.py : unknown control outputs after reset, RTL
# ============================================================================

# Run as: python3 scripts/reset_x_check.py [--rtl DIR] [--work DIR]
# The bench holds die_rst_n low for four cycles with idle, known inputs and
# samples the control outputs in the middle of each of the next 400 cycles.

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, need_file, need_tool, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks", "reset_x"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    need_tool("iverilog")
    need_tool("vvp")
    bench = os.path.join(ROOT, "tb", "reset_x_tb.sv")
    need_file(bench)
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    models = sorted(glob.glob(os.path.join(args.models, "*.v")))
    if not sources or not models:
        raise CheckError(f"no RTL in {args.rtl} or no models in {args.models}")
    os.makedirs(args.work, exist_ok=True)
    image = os.path.join(args.work, "reset_x.vvp")

    # The bench goes first, so that its time scale holds for the RTL
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", bench] + sources + models,
        os.path.join(args.work, "compile.log"), args.timeout)
    text = run(["vvp", "-n", image], os.path.join(args.work, "run.log"), args.timeout)

    outputs = re.findall(r"^RESET_X OUTPUT (\S+) unknown (\d+) first (-?\d+)$", text, re.M)
    found = re.findall(r"^RESET_X RESULT cycles (\d+) unknown (\d+)$", text, re.M)
    if len(found) != 1 or len(outputs) != 6:
        raise CheckError("the run printed no complete result")
    cycles, unknown = (int(v) for v in found[0])
    bad = [f"{name} in {count} from cycle {first}" for name, count, first in outputs if int(count)]
    state = "PASS" if unknown == 0 and not bad else "MISS"
    print(f"reset_x_check: {state} {unknown} of {cycles} cycles after reset release with an "
          f"unknown control output{': ' + ', '.join(bad) if bad else ''}")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = 2 if stop.code else 0
    except Exception as error:
        print(f"reset_x_check: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
