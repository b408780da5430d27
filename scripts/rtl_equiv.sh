#!/bin/sh
# ============================================================================
# rtl_equiv.sh : sequential equivalence of a unit against a revision
# ============================================================================

# Usage: rtl_equiv.sh REVISION MODULE [ASSUMPTION]
# Exit 0 when every matched signal is proven, 1 when one is not, 2 when the
# proof cannot run. ASSUMPTION is a Verilog expression over the module's
# inputs that its users guarantee, such as a one-hot select that matches
# its binary index. It constrains both sides in every cycle.

revision=$1
module=$2
assumption=$3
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
if [ -n "$assumption" ]; then
  last=$(grep -n "^endmodule" "$work/gold.v" | tail -1 | cut -d: -f1)
  sed -i "${last}i\\  always @* assume ($assumption);" "$work/gold.v"
fi
cp "rtl/$module.v" "$work/gate.v"

# Memory and clock-gate wrappers stay black boxes, other units that the
# module instantiates are read and flattened into both sides. Units that
# instantiate the module are left out, since its ports may have changed.
units=""
boxes=""
for file in rtl/*.v; do
  if grep -q "^[[:space:]]*$module[[:space:]]" "$file"; then
    continue
  fi
  case $(basename "$file" .v) in
    "$module") ;;
    sram_*|regfile_*|clock_gate) boxes="$boxes $PWD/$file" ;;
    *) units="$units $PWD/$file" ;;
  esac
done

# Signals of the same name are matched, registers included, and proven by
# induction over two cycles
: > "$work/equiv.ys"
[ -n "$boxes" ] && echo "read_verilog -lib $boxes" >> "$work/equiv.ys"
[ -n "$units" ] && echo "read_verilog $units" >> "$work/equiv.ys"
cat >> "$work/equiv.ys" << SCRIPT
read_verilog -formal $work/gold.v
read_verilog $work/gate.v
hierarchy -check
proc
chformal -lower
flatten
opt_clean
equiv_make ${module}_gold $module equiv
hierarchy -top equiv
equiv_simple -seq 2 -set-assumes -ignore-unknown-cells
equiv_induct -seq 2 -set-assumes -ignore-unknown-cells
equiv_status
SCRIPT

# An assumption that no input meets would prove anything, so it must leave
# a model of two cycles
if [ -n "$assumption" ]; then
  echo "sat -seq 2 -set-assumes -ignore_unknown_cells equiv" >> "$work/equiv.ys"
fi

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
if [ -n "$assumption" ]; then
  if ! grep -q "SAT solving finished - model found" "$work/equiv.log"; then
    echo "rtl_equiv: no input meets the assumption $assumption"
    exit 2
  fi
  echo "rtl_equiv: assumed in every cycle: $assumption"
fi
echo "rtl_equiv: $module against $revision:$summary"
grep "Unproven" "$work/equiv.log" | head -10
[ "$unproven" -eq 0 ] && exit 0
exit 1
