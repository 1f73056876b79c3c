#!/bin/sh
# Model checks of the reorder buffer (rumur)

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD_DIR:-$here/../../build/model}
limit=${MODEL_TIME_LIMIT:-300}
update=0
if [ "${1:-}" = "--update" ]; then
  update=1
fi

for tool in rumur cc timeout awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$work" || exit 1

failed=0

# check NAME MODEL THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is pass, or counterexample for a run that must reproduce the
# error saved in counterexamples/NAME.txt.
check() {
  name=$1
  model=$2
  threads=$3
  expect=$4
  shift 4

  source=$work/$name.m
  cp "$here/$model.m" "$source" || return 1
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: .*;" "$source"; then
      echo "$name: no constant $key in $model.m"
      return 1
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done

  if ! rumur --colour off --pack-state off --deadlock-detection stuck --threads "$threads" \
      --output "$work/$name.c" "$source" >"$work/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed, see $work/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
      >"$work/$name.cc.log" 2>&1; then
    echo "$name: compile failed, see $work/$name.cc.log"
    return 1
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)
  printf '%-24s %-13s %10s states %5d s  ' "$name" "$model" "${states:-?}" "$seconds"

  if [ "$status" -eq 124 ]; then
    echo "FAIL (timed out after $limit s)"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if grep -q "No error found" "$work/$name.log"; then
      echo "pass"
      return 0
    fi
    awk -f "$here/trace.awk" "$work/$name.log" >"$work/$name.txt"
    echo "FAIL ($(head -n 1 "$work/$name.txt")), trace in $work/$name.txt"
    return 1
  fi

  saved=$here/counterexamples/$name.txt
  {
    echo "$model.m with $*"
    awk -f "$here/trace.awk" "$work/$name.log"
  } >"$work/$name.txt"
  found=$(grep -m 1 '^error:' "$work/$name.txt")
  if [ -z "$found" ]; then
    echo "FAIL (counterexample not reproduced)"
    return 1
  fi
  if [ "$update" -eq 1 ]; then
    cp "$work/$name.txt" "$saved"
  fi
  if [ "$found" != "$(grep -m 1 '^error:' "$saved" 2>/dev/null)" ]; then
    echo "FAIL (found \"$found\", saved trace differs)"
    return 1
  fi
  echo "counterexample reproduced"
  return 0
}

# Models of the design as specified
check messages               cpe_messages 4 pass || failed=1
check pipeline               cpe_pipeline 4 pass || failed=1
check pipeline_three_slots   cpe_pipeline 4 pass SLOTS=3 || failed=1

# The same models with each rule as first written
check jump_same_tag          cpe_messages 1 counterexample CONFIRM_NEAR_JUMP=false FAULT_ONLY=6 || failed=1
check corrupted_first_word   cpe_messages 1 counterexample STRICT_FIRST_WORD=true FAULT_ONLY=4 || failed=1
check corrupted_only_marker  cpe_messages 1 counterexample STRICT_SOLE_WORD=true FAULT_ONLY=4 || failed=1

# The slot table walks a word as well as its token, so a first word after a
# core reset closes what the other lanes opened even without its token.
check reset_first_word       cpe_messages 4 pass FIRST_WORD_IMPLIES=false FAULT_ONLY=7 || failed=1

# With six tags, half the tag space is three tags, and the span limit holds
# words back. The message model keeps to skipped markers here, because a tag
# jump or a far-forward tag would reach half the tag space in S1.
check messages_narrow_tags   cpe_messages 4 pass TAGS=6 HALF=3 FAULT_ONLY=2 || failed=1
check pipeline_narrow_tags   cpe_pipeline 4 pass SLOTS=3 TAGS=6 HALF=3 LAST_EVENT=3 FINISHED=4 FIRST_TAG=4 || failed=1

# Self-test of the pipeline model's progress check: two lanes at the tail
# with different new tags and no registered order never open.
check unordered_opening      cpe_pipeline 1 counterexample ORDER_REGISTER=false || failed=1

# Self-test of the span check: without the limit, the narrow runs open a tag
# half the tag space from the newest event that has left.
check unlimited_span_messages  cpe_messages 1 counterexample SPAN_LIMIT=false TAGS=6 HALF=3 FAULT_ONLY=2 || failed=1
check unlimited_span_pipeline  cpe_pipeline 1 counterexample SPAN_LIMIT=false SLOTS=3 TAGS=6 HALF=3 LAST_EVENT=3 FINISHED=4 FIRST_TAG=4 || failed=1

exit $failed
