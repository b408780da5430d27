# ============================================================================
# head_latency.py : head-slot issue to receive port, RTL
# ============================================================================

# Run as: python3 scripts/head_latency.py [--bound CYCLES] [--rtl DIR] [--work DIR]
# Start is the cycle in which drain_sched's registered issue_valid is high
# for the head slot. End is the cycle in which mac_rx_valid is high with
# that slot's flit on mac_rx_data. The figure is end minus start, and the
# largest over every bank is held to the bound. The pick of the same flit
# is printed beside it.

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CheckError, need_file, need_tool, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUND = 6
FAR_BANKS = range(4, 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bound", type=int, default=BOUND)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "own_checks", "head_latency"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    need_tool("iverilog")
    need_tool("vvp")
    bench = os.path.join(ROOT, "tb", "head_latency_tb.sv")
    need_file(bench)
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.v")))
    models = sorted(glob.glob(os.path.join(args.models, "*.v")))
    if not sources or not models:
        raise CheckError(f"no RTL in {args.rtl} or no models in {args.models}")
    os.makedirs(args.work, exist_ok=True)
    image = os.path.join(args.work, "head_latency.vvp")

    run(["iverilog", "-g2012", "-o", image, "-s", "head_latency_tb", bench] + sources + models,
        os.path.join(args.work, "compile.log"), args.timeout)
    text = run(["vvp", "-n", image], os.path.join(args.work, "run.log"), args.timeout)

    # Result lines
    banks = {int(b): (int(n), int(low), int(high)) for b, n, low, high in
             re.findall(r"^HEAD_LATENCY BANK (\d+) flits (\d+) min (-?\d+) max (-?\d+)$", text, re.M)}
    found = re.findall(r"^HEAD_LATENCY RESULT sent (\d+) delivered (\d+) of (\d+) unmatched (\d+) "
                       r"pending (\d+) pick_max (-?\d+) cycle (\d+)$", text, re.M)
    if len(found) != 1 or not banks:
        raise CheckError("the run printed no complete result")
    sent, delivered, flits, unmatched, pending, pick_max, cycle = (int(v) for v in found[0])
    for line in re.findall(r"^HEAD_LATENCY UNMATCHED .*$", text, re.M)[:4]:
        print(f"head_latency: {line[13:]}")
    empty = [b for b, (n, _, _) in sorted(banks.items()) if n == 0]
    if delivered != flits or sent != flits or unmatched or pending or empty:
        raise CheckError(f"undecided: {sent} sent, {delivered} of {flits} delivered by cycle {cycle}, "
                         f"{unmatched} unmatched, {pending} pending, banks without a flit {empty or 'none'}")

    # Figure
    worst = max(banks, key=lambda b: banks[b][2])
    far = max(banks[b][2] for b in FAR_BANKS if b in banks)
    for bank, (count, low, high) in sorted(banks.items()):
        print(f"head_latency: bank {bank} {count} flits, {low} to {high} cycles")
    state = "PASS" if banks[worst][2] <= args.bound else "MISS"
    print(f"head_latency: {state} issue to RX at most {banks[worst][2]} cycles (bank {worst}; "
          f"banks 4 to 7 {far}), bound {args.bound}; pick to RX at most {pick_max}; {delivered} flits")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as stop:
        status = 2 if stop.code else 0
    except Exception as error:
        print(f"head_latency: FAIL could not run: {error}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
