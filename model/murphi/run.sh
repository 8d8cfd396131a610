#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../.." && pwd)
work="$top/build/model"
# a run longer than the limit fails
limit=${MODEL_LIMIT:-300}
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done

# the pfc revision: one lossless class, class 0's map changes, class 1 stays lossy
pfc="PFC=true CLASSES=2 CONTEXTS=3 HANDLES=2 CREDITS=1 RESETS=false"

check() {
  name=$1
  shift
  tag=$name
  if [ $# -gt 0 ]; then
    tag="$name-$(echo "$*" | tr ' =' '-_')"
  fi
  if [ "$name" = pfc ]; then
    name=egr_messages
    set -- $pfc "$@"
  fi
  source="$here/$name.m"
  threads=2
  if [ ! -f "$source" ]; then
    echo "model: no model $source" >&2
    return 1
  fi

  # run.sh MODEL NAME=VALUE checks a changed copy, on one thread so that its counterexample is the shortest
  if [ $# -gt 0 ]; then
    threads=${MODEL_THREADS:-1}
    cp "$source" "$work/$tag.m"
    for setting in "$@"; do
      key=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $key: " "$work/$tag.m"; then
        echo "model: $name has no constant $key" >&2
        return 1
      fi
      sed -i "s/^  $key: .*;/  $key: $value;/" "$work/$tag.m"
    done
    source="$work/$tag.m"
  fi

  # unpacked states take more memory and save about a sixth of the pipeline model's time
  rumur --quiet --threads "$threads" --pack-state off --output "$work/$tag.c" "$source" || return 1
  gcc -O2 -mcx16 -o "$work/$tag" "$work/$tag.c" -lpthread || return 1

  status=0
  timeout "$limit" "$work/$tag" > "$work/$tag.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "model: $tag FAILED, over $limit s (log $work/$tag.log)"
    return 1
  fi
  figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$work/$tag.log" | tr -s ' \t' ' ' || true)
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$tag.log"; then
    error=$(grep -A2 'error trace for the error' "$work/$tag.log" | tail -1 | tr -s ' \t' ' ' || true)
    echo "model: $tag FAILED:$error,$figures (log $work/$tag.log)"
    return 1
  fi
  echo "model: $tag passed,$figures"
}

if [ $# -gt 0 ]; then
  check "$@"
  exit $?
fi

failed=0
check egr_messages || failed=1
check egr_pipeline || failed=1
MODEL_THREADS=${MODEL_THREADS:-2}
check pfc || failed=1
exit $failed
