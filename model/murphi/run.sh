#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=300
failures=0

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"

# MODEL COPIES

# copy NAME SOURCE [CONSTANT=VALUE ...]
copy() {
  local name=$1 source=$2
  shift 2
  cp "$here/$source" "$out/$name.m"
  local pair key value
  for pair in "$@"; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -qE "^  $key: [0-9a-z]+;" "$out/$name.m"; then
      echo "FAIL $name: no constant $key in $source" >&2
      exit 1
    fi
    sed -i -E "s/^  $key: [0-9a-z]+;/  $key: $value;/" "$out/$name.m"
  done
}

# mutate NAME PERL-SUBSTITUTION
mutate() {
  local name=$1 expression=$2
  cp "$out/$name.m" "$out/$name.before"
  perl -0pi -e "$expression" "$out/$name.m"
  if cmp -s "$out/$name.m" "$out/$name.before"; then
    echo "FAIL $name: mutation matched nothing" >&2
    exit 1
  fi
  rm "$out/$name.before"
}

# RUNS

# verify NAME [EXPECTED-FAILURE-TEXT]
verify() {
  local name=$1 expected=${2:-}
  local log=$out/$name.log status=0 started elapsed states verdict

  rumur --quiet --threads "$threads" --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  started=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  elapsed=$(( $(date +%s) - started ))
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    verdict="FAIL ran over $limit s"
  elif [ -z "$expected" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict=PASS
    else
      verdict="FAIL $(grep -m1 -E 'failed|violated|deadlock|not hit|error' "$log" | sed 's/^[[:space:]]*//' || echo "exit $status")"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expected" "$log"; then
      verdict="PASS (fails as intended: $expected)"
    else
      verdict="FAIL expected \"$expected\", exit $status"
    fi
  fi

  printf '%-28s %4d s  %-34s %s\n' "$name" "$elapsed" "$states" "$verdict"
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

# BANK PIPELINE

copy bank_counts rha_bank.m
verify bank_counts

copy bank_geometry rha_bank.m PER_WORD=4 ROWS=8 COUNT_MAX=1
verify bank_geometry

copy bank_no_forwarding rha_bank.m
mutate bank_no_forwarding 's/  if forwarded then\n/  if false then\n/'
verify bank_no_forwarding "stored counts match golden"

copy bank_second_word_stale rha_bank.m
mutate bank_second_word_stale 's/select_word\(second_word\(op.row\), hits_pending\(second_word\(op.row\)\)\)/select_word(second_word(op.row), false)/'
verify bank_second_word_stale "fail capture count differs from golden"

copy bank_refresh_retires rha_bank.m
mutate bank_refresh_retires 's/  if pending.full & cancel then\n/  if pending.full & false then\n/'
verify bank_refresh_retires "stored counts match golden"

copy bank_threshold_at_issue rha_bank.m
mutate bank_threshold_at_issue 's/(        cancel := true;\n      case CONFIG:\n)/$1        new_threshold := op.value;\n/'
verify bank_threshold_at_issue "threshold out of order"

# LANE ALIGNMENT

copy align rha_align.m
verify align

copy align_spacing_8 rha_align.m SPACING=8 TAGS=16 IDLE_SLOT=4 DEPTH=6
verify align_spacing_8

copy align_spacing_7 rha_align.m SPACING=7 TAGS=14 IDLE_SLOT=3 DEPTH=6
verify align_spacing_7 "marker group accepted from different slots"

copy align_spacing_7_livelock rha_align.m SPACING=7 TAGS=14 IDLE_SLOT=3 PHASE_JITTER=false
verify align_spacing_7_livelock 'liveness property "lock regained" violated'

copy align_short_hold rha_align.m HOLD_CYCLES=4
verify align_short_hold "marker group timed out without a fault"

copy align_short_empty rha_align.m EMPTY_CYCLES=2
verify align_short_empty "empty timeout without a fault"

copy align_mark_ignored rha_align.m
mutate align_mark_ignored 's/  if any_marked then\n/  if false then\n/'
verify align_mark_ignored "record passed with words of different slots"

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures model run(s), logs in $out"
  exit 1
fi
echo "PASS every model run, logs in $out"
