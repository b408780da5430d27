#!/bin/sh
# ============================================================================
# rtl_equiv.sh : sequential equivalence of a unit against a revision
# ============================================================================

# Usage: rtl_equiv.sh REVISION MODULE
# Exit 0 when every matched signal is proven, 1 when one is not, 2 when the
# proof cannot run.

revision=$1
module=$2
if [ -z "$revision" ] || [ -z "$module" ]; then
  echo "rtl_equiv: usage: rtl_equiv.sh REVISION MODULE"
  exit 2
fi
command -v yosys > /dev/null || { echo "rtl_equiv: yosys not found"; exit 2; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Gold from the revision, renamed so that both can be read at once
if ! git show "$revision:rtl/$module.v" > "$work/gold.v"; then
  echo "rtl_equiv: rtl/$module.v not found at $revision"
  exit 2
fi
sed -i "s/^module $module (/module ${module}_gold (/" "$work/gold.v"
cp "rtl/$module.v" "$work/gate.v"

# Signals of the same name are matched, registers included, and proven by
# induction over two cycles
cat > "$work/equiv.ys" << SCRIPT
read_verilog $work/gold.v
read_verilog $work/gate.v
proc
opt_clean
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
SCRIPT

if ! yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  echo "rtl_equiv: yosys failed, see its log"
  tail -5 "$work/equiv.log"
  exit 2
fi

summary=$(grep -E "Of those cells [0-9]+ are proven and [0-9]+ are unproven" "$work/equiv.log")
if [ -z "$summary" ]; then
  echo "rtl_equiv: no summary line in the log"
  exit 2
fi
unproven=$(echo "$summary" | sed -E 's/.* and ([0-9]+) are unproven.*/\1/')
echo "rtl_equiv: $module against $revision:$summary"
grep "Unproven" "$work/equiv.log" | head -10
[ "$unproven" -eq 0 ] && exit 0
exit 1
