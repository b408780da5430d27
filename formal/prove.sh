#!/bin/sh
# ============================================================================
# prove.sh : mutant proofs of the reorder control and slot allocator
# ============================================================================

# Usage: prove.sh PROPERTY OUT [FILE]
# Exit 0 when the property is proved, 1 on a counterexample, 2 when the
# proof cannot run or ends undecided. FILE replaces the unit's RTL.

property=$1
out=$2
limit=${PROOF_SECONDS:-7200}

if [ -z "$property" ] || [ -z "$out" ]; then
  echo "prove: usage: prove.sh PROPERTY OUT [FILE]"
  exit 2
fi
command -v sby > /dev/null || { echo "prove: sby not found"; exit 2; }

root=$PWD
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Checks a line occurs exactly once in a file
once() {
  if [ "$(grep -c "$1" "$2")" -ne 1 ]; then
    echo "prove: line $1 not found once in $2"
    exit 2
  fi
}

# ----------------------------------------------------------------------------
# Reorder control
# ----------------------------------------------------------------------------
# The unit runs with its drain pick and gap sweeper (formal/reorder_env.v).
# Its register files are cut to free read data.
reorder() {
  source_file=${1:-rtl/reorder_ctrl.v}
  [ -f "$source_file" ] || { echo "prove: $source_file not found"; exit 2; }
  copy=$out/reorder_ctrl.v

  # The check starts after the first reset edge, because the per-source
  # registers have no reset and start free
  arm='^  integer position;$'
  once "$anchor" "$source_file"
  once "$arm" "$source_file"
  sed -e "/$anchor/a\\
$text" -e "/$arm/a\\
  reg proof_armed = 1'b0;\\
  always @(posedge clk) if (!rst_n) proof_armed <= 1'b1;" "$source_file" > "$copy"

  cat > "$out/proof.sby" << SBY
[options]
mode prove
timeout $limit

[engines]
abc pdr

[script]
read_verilog -lib $root/rtl/regfile_128x64.v
read_verilog -formal $root/formal/reorder_env.v
read_verilog -formal $copy
read_verilog $root/rtl/increment.v $root/rtl/drain_sched.v $root/rtl/gap_sweeper.v
prep -top reorder_env
flatten
cutpoint -blackbox
opt_clean
SBY
}

# ----------------------------------------------------------------------------
# Slot allocator
# ----------------------------------------------------------------------------
# The unit against a copy that carries the mutation (formal/alloc_env.sv)
alloc() {
  source_file=${1:-rtl/slot_alloc.v}
  [ -f "$source_file" ] || { echo "prove: $source_file not found"; exit 2; }
  cp "$source_file" "$out/slot_alloc.v"
  once "$line" "$source_file"
  once '^module slot_alloc #($' "$source_file"
  sed -e 's/^module slot_alloc #($/module slot_alloc_mutant #(/' \
      -e "s/$line/$change/" "$source_file" > "$out/slot_alloc_mutant.v"

  cat > "$out/proof.sby" << SBY
[options]
mode prove
depth 4
timeout $limit

[engines]
smtbmc yices

[script]
read_slang $out/slot_alloc.v $out/slot_alloc_mutant.v $root/formal/alloc_env.sv --top alloc_env
prep -top alloc_env

# Part selects past the end give x bits after technology mapping, which
# the proof takes as free values
techmap
opt -fast
setundef -anyseq
SBY
}

case $property in
  # Mutant 91
  skip_later)
    anchor='^      wire        step = hit | skip_here;$'
    text='      always @* if (entry == 109 \&\& proof_armed) assert (!skip_later);'
    reorder "$3"
    ;;
  # Mutant 22, whose E plus one is used only where E moves in the write cycle
  changed_next)
    anchor='^  assign write_step      = '
    text='  always @* if (proof_armed) assert (!(final_valid \&\& final_changed \&\& write_moves));'
    reorder "$3"
    ;;
  # Mutant 94
  first_found)
    line='^  wire first_found  = |first_bank;$'
    change="  wire first_found  = 1'b1;"
    alloc "$3"
    ;;
  # Mutant 109
  second_found)
    line='^  wire second_found = |second_bank;$'
    change="  wire second_found = 1'b1;"
    alloc "$3"
    ;;
  # Drops allocations, to see the comparison fail
  first_found_low)
    line='^  wire first_found  = |first_bank;$'
    change="  wire first_found  = 1'b0;"
    alloc "$3"
    ;;
  *)
    echo "prove: unknown property $property"
    exit 2
    ;;
esac

# One solver at a time. sby's own status line decides, and anything but
# PASS or FAIL is no proof.
sby -j 1 -f "$out/proof.sby" > "$out/sby.log" 2>&1
status=$(grep -o "DONE ([A-Z]*" "$out/sby.log" | tail -1 | sed 's/DONE (//')
echo "prove: $property: ${status:-no status line}"
grep -E "summary|DONE" "$out/sby.log" | tail -8
case $status in
  PASS) exit 0 ;;
  FAIL) exit 1 ;;
  *) exit 2 ;;
esac
