#!/bin/sh
# ============================================================================
# rtl_cosim.sh : random co-simulation of two units against a revision
# ============================================================================

# Usage: rtl_cosim.sh REVISION
# Runs drain_sched and gap_sweeper of the working tree beside those of
# REVISION on the same random inputs for 400,000 cycles and compares every
# output. Exit 0 when all match, 1 when one differs, 2 when the run cannot
# be made.

revision=$1
if [ -z "$revision" ]; then
  echo "rtl_cosim: usage: rtl_cosim.sh REVISION"
  exit 2
fi
command -v verilator > /dev/null || { echo "rtl_cosim: verilator not found"; exit 2; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for module in drain_sched gap_sweeper; do
  if ! git show "$revision:rtl/$module.v" > "$work/${module}_gold.v"; then
    echo "rtl_cosim: rtl/$module.v not found at $revision"
    exit 2
  fi
  sed -i "s/^module $module (/module ${module}_gold (/" "$work/${module}_gold.v"
done

if ! verilator --binary -j 4 -O2 --top-module rtl_cosim_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$work/obj" -o cosim \
    tb/rtl_cosim_tb.sv "$work/drain_sched_gold.v" "$work/gap_sweeper_gold.v" \
    rtl/drain_sched.v rtl/gap_sweeper.v rtl/regfile_128x64.v rtl/clock_gate.v \
    tb/models/fakeregfile_128x64.v tb/models/ICGx2_ASAP7_75t_R.v > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "rtl_cosim: build failed"
  exit 2
fi

"$work/obj/cosim" > "$work/run.log" 2>&1
grep "^COSIM" "$work/run.log"
if grep -q "^COSIM PASS" "$work/run.log"; then
  exit 0
elif grep -q "^COSIM FAIL" "$work/run.log"; then
  exit 1
fi
echo "rtl_cosim: no verdict in the simulation log"
exit 2
