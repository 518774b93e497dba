#!/bin/sh
# Model check of the DMA context port, the lookup pipeline and the notification path (rumur)
#
#   run.sh                     every model as decided, each must pass
#   run.sh --counterexamples   each decided rule cleared in turn, each must fail
#                              with its own counterexample

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
limit=600
threads=4
status=0
mkdir -p "$build" || exit 1

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

# check NAME MODEL EXPECT [SETTING ...]
# EXPECT is "pass" or a line the counterexample must contain. A setting is
# "CONSTANT: value" and replaces that constant in a copy of the model.
check() {
  name=$1
  model=$here/$2
  expect=$3
  shift 3
  source=$build/$name.m
  cp "$model" "$source" || { status=1; return; }
  for setting in "$@"; do
    constant=${setting%%:*}
    if ! grep -q "^  $constant: " "$source"; then
      echo "$name: FAIL, no constant $constant in $2"
      status=1
      return
    fi
    sed -i "s/^  $constant: .*;/  $setting;/" "$source"
  done

  if ! rumur --quiet --threads $threads --deadlock-detection stuck -o "$build/$name.c" "$source" \
     || ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, does not build"
    status=1
    return
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log" | tail -1)

  if [ $code -eq 124 ]; then
    verdict="FAIL, time-out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      verdict=PASS
    else
      verdict="FAIL, $(grep -m1 -E 'failed|not hit|undefined|deadlock|error' "$build/$name.log" | sed 's/^[[:space:]]*//')"
    fi
  elif grep -q "error(s) found" "$build/$name.log" && grep -qF "$expect" "$build/$name.log"; then
    verdict="counterexample as expected ($expect)"
  else
    verdict="FAIL, expected a counterexample with \"$expect\""
  fi
  case $verdict in FAIL*) status=1 ;; esac
  printf '%-28s %s, %s states, %s s\n' "$name:" "$verdict" "${states:-no}" "$seconds"
}

# One thread gives the shortest counterexample and the same one every run.
if [ "${1:-}" = --counterexamples ]; then
  threads=1
  check dma_no_hold qcc_dma.m "two requests of one kind outstanding" "HOLD_AFTER_FLUSH: false"
  check dma_no_token qcc_dma.m "unexpected FLUSH response" "FLUSH_TOKEN: false"
  check dma_no_token_drop qcc_dma.m "two requests of one kind outstanding" \
    "FLUSH_TOKEN: false" "DROP_STRAY_FLUSH: true"
  check dma_fill_passes_buffer qcc_dma.m "data: fill older than the last eviction" \
    "FILL_WAITS_FOR_BUFFER: false"
  check pipeline_no_set_forward qcc_pipeline.m "one copy of a queue" "SET_FORWARDING: false"
  check pipeline_no_queue_forward qcc_pipeline.m "undefined value in old.queue" \
    "QUEUE_FORWARDING: false"
  check pipeline_stale_victim qcc_pipeline.m "data: eviction of a stale context" \
    "VICTIM_FROM_RESULT: false"
  check pipeline_replay_overtaken qcc_pipeline.m "order: operation completes out of order" \
    "REPLAYS_BLOCK_SOURCES: false"
  check notify_store_waits_spare_credit qcc_notify.m "every write-done is accepted\" violated" \
    "MERGED_DECISIONS: false" "CREDITS: 2"
  check notify_no_refresh_read qcc_notify.m "a stale ENABLE is read again" \
    "REFRESH_READ: false"
  check notify_store_replaced qcc_notify.m "the last value read is cached" \
    "STORE_WAITS: false"
  check notify_no_store_marks qcc_notify.m "the last value read is cached" \
    "STORE_MARKS: false"
else
  check qcc_dma qcc_dma.m pass
  check qcc_pipeline qcc_pipeline.m pass
  check qcc_notify qcc_notify.m pass
  check notify_spare_credit qcc_notify.m pass "CREDITS: 2"
  check notify_store_waits qcc_notify.m pass "MERGED_DECISIONS: false"
fi

exit $status
