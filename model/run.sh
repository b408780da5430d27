#!/bin/sh
# ============================================================================
# run.sh : build and check the receive ordering models
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-4}
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (apt-get install -y rumur)" >&2
  exit 1
fi
mkdir -p "$work" || exit 1

misses=0
summary=""

# ----------------------------------------------------------------------------
# check NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or the first line of the error that the model must report.
# ----------------------------------------------------------------------------

check() {
  name=$1
  model=$2
  expected=$3
  shift 3
  source=$work/$name.m
  log=$work/$name.log

  cp "$here/$model.m" "$source" || { miss "$name" "no model $model.m"; return; }
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key *: .*;" "$source"; then
      miss "$name" "no constant $key in $model.m"
      return
    fi
    sed -i "s/^\(  $key *: \).*;/\1$value;/" "$source"
  done

  # A counterexample is searched with one thread, so that its trace is the
  # shortest and the same in every run.
  count=$threads
  if [ "$expected" != pass ]; then
    count=1
  fi
  if ! rumur --threads "$count" --output "$work/$name.c" "$source" > "$log" 2>&1; then
    miss "$name" "rumur failed, see $log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    miss "$name" "compile failed, see $log"
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  uncovered=$(sed -n 's/^[[:space:]]*cover \(".*"\) not hit$/\1/p' "$log" | head -n 1)
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired.*/\1/p' "$log" | tail -n 1)
  found=$(sed -n '/error trace for the error:/{n;n;s/^[[:space:]]*//;p;q;}' "$log")

  if [ "$status" -eq 124 ]; then
    miss "$name" "did not finish in $limit s"
    return
  fi
  if [ -z "$states" ]; then
    miss "$name" "no final state count (exit $status), see $log"
    return
  fi

  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
      note "$name" "pass" "$states" "$seconds"
    else
      why="exit $status"
      if [ -n "$found" ]; then
        why=$found
      elif [ -n "$uncovered" ]; then
        why="cover $uncovered not hit"
      fi
      miss "$name" "expected pass, found: $why"
    fi
  else
    if [ "$status" -ne 0 ] && [ "$found" = "$expected" ]; then
      note "$name" "found as expected: $found" "$states" "$seconds"
    else
      miss "$name" "expected '$expected', found: ${found:-exit $status}"
    fi
  fi
}

note() {
  summary="$summary$(printf '%-26s %10s states %5s s   %s' "$1" "$3" "$4" "$2")
"
}

miss() {
  misses=$((misses + 1))
  summary="$summary$(printf '%-26s MISS  %s' "$1" "$2")
"
}

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------

hang='invariant "some flit can always move" failed'
wide="CREDITS=2 WINDOW=4 SEQ_SPACE=16 DEPTH=3"
calm="SOURCE_RESETS=0 RECEIVER_RESETS=0 PLANE_FAILURES=0"

check order                  reorder_messages pass   $wide $calm
check order-none             reorder_messages "$hang" $wide $calm ORDER_SCOPE=0
check order-per-source       reorder_messages "$hang" $wide $calm ORDER_SCOPE=1
check order-plane-failure    reorder_messages pass   CREDITS=2 WINDOW=3 SEQ_SPACE=12 SOURCE_RESETS=0 RECEIVER_RESETS=0

check epochs                 reorder_messages pass
check epochs-early-release   reorder_messages pass   RELEASE_MODE=2
check epochs-two-credits     reorder_messages pass   CREDITS=2 RECEIVER_RESETS=0 PLANE_FAILURES=0

# The earlier rule, which opened an epoch only on a restart flit and let old
# flits arrive after new ones, must keep failing.
older="RESET_QUIET=false EPOCH_RULE=0"
lockout='invariant "a receiver on another epoch can still be moved to the current one" failed'
check restart-only           reorder_messages "flit of an older epoch delivered after a newer one" $older
check restart-only-early     reorder_messages "flit of an older epoch delivered after a newer one" $older RELEASE_MODE=2
check restart-only-credits   reorder_messages "$lockout" $older CREDITS=2 RECEIVER_RESETS=0 PLANE_FAILURES=0

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------

# The ready flops may rise one cycle late after a release step, as the
# interface document states. With two sources no flit is lost; a release
# still meets flits that arrive late.
small="BANK_SLOTS=1"
lag="READY_LAG=1"
two="LOSSES=0"
check pipeline               reorder_pipeline pass   $small $two
check pipeline-one-source    reorder_pipeline pass   $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3
check pipeline-early-send    reorder_pipeline pass   $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 EARLY_SEND=1
check pipeline-copies        reorder_pipeline pass   $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 COPIES=1
check pipeline-epochs        reorder_pipeline pass   $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 RESETS=1
check pipeline-epochs-twice  reorder_pipeline pass   $small $lag SOURCES=1 CREDITS=3 BANKS=3 RESETS=2

# Each of these breaks one rule of the pipeline and must be found. The
# first holds the ready flops to a rule stricter than the interface
# document's, which the design does not meet after a release step.
strict='ready flop low for a head present in the cycle before'
judge='the judge sees another state than the source holds'
absent='invariant "a ready flop never names an absent head" failed'
owner='invariant "a slot in use is held by exactly one flit, a free one by none" failed'
gap='a release request meets another gap than its visit saw'
carried='a release goes on behind a drained head'
check ready-strict           reorder_pipeline "$strict" $small $two READY_LAG=0
check drain-uncorrected      reorder_pipeline "$judge" $small $two $lag DRAIN_CORRECTION=0
check ready-without-grant    reorder_pipeline "$absent" $small $two $lag READY_CANDIDATES=0
check epoch-without-holdoff  reorder_pipeline "$owner" $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 RESETS=1 EPOCH_HOLDOFF=0
check read-without-outcome   reorder_pipeline "$judge" $small $two $lag OUTCOME_BYPASS=0
check request-without-drop   reorder_pipeline "$gap" $small $two $lag REQUEST_DROP=0
check request-arrivals-only  reorder_pipeline "$gap" $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 EARLY_SEND=1 REQUEST_DROP=1
check release-on-present     reorder_pipeline "$carried" $small $lag SOURCES=1 WINDOW=3 SEQ_SPACE=12 CREDITS=3 BANKS=3 EARLY_SEND=1 WINDOW_RELEASE=0

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

printf '%s' "$summary"
if [ "$misses" -ne 0 ]; then
  echo "run.sh: $misses check(s) missed"
  exit 1
fi
echo "run.sh: all checks as expected"
