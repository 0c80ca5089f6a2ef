#!/usr/bin/env bash
# Crossbar stall search run sets
#
# Usage: model/search.sh OUT_DIR [JOBS] [SETS]. Writes one JSON-lines file per call into OUT_DIR, then the summary
# tables of model/xbar_cycle.py for each set (r: release 1.0, f: the single-cycle crossbar of the ECO, p: its
# pipelined form, j: all three with the write pointer's resolution drawn at every crossing). SETS picks sets by
# name and version, for example "p j_pipe"; all by default.
set -euo pipefail
out=${1:?output folder}
jobs=${2:-3}
sets=${3:-"r f p j_1.0 j_fix j_pipe"}
mkdir -p "$out"

# List the calls: set version seed family phases count
{
  for seed in 11 12 13 14; do
    for family in direct mixed; do
      for phases in bench window any; do
        echo "r 1.0 $seed $family $phases 1500"
        echo "f fix $seed $family $phases 1500"
        echo "p pipe $seed $family $phases 1500"
      done
    done
  done
  for seed in 21 22 23 24 25 26; do
    echo "r 1.0 $seed direct early 2000"
    echo "f fix $seed direct early 2000"
    echo "p pipe $seed direct early 2000"
  done
  for version in 1.0 fix pipe; do
    for seed in 41 42 43; do
      for family in direct mixed; do
        echo "j $version $seed $family jitter 1500"
      done
    done
  done
} | while read -r set version rest; do
  for pick in $sets; do
    if [ "$pick" = "$set" ] || [ "$pick" = "${set}_$version" ]; then
      echo "$set $version $rest"
    fi
  done
done | xargs -P "$jobs" -L 1 sh -c 'echo "search: $0 $1 seed $2 $3 $4"; python3 model/xbar_cycle.py random --version $1 --seed $2 --family $3 --phases $4 --count $5 --edges 3000 --settle 500 --out '"$out"'/$0_$1_$3_$4_$2.jsonl >/dev/null'

# Summarize each set that ran
for set in r_1.0 f_fix p_pipe j_1.0 j_fix j_pipe; do
  if ls "$out/${set}_"*.jsonl >/dev/null 2>&1; then
    echo "== $set"
    python3 model/xbar_cycle.py summary "$out/${set}_*.jsonl"
  fi
done
