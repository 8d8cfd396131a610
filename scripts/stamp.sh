#!/bin/sh
set -eu

action=$1
stamp=$2
shift 2

digest() {
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 2
    fi
    sha256sum "$file"
  done
}

case $action in
  check)
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
      [ -f "$1" ] || exit 1
      shift
    done
    shift
    [ -f "$stamp" ] || exit 1
    current=$(digest "$@")
    if [ "$current" = "$(cat "$stamp")" ]; then
      exit 0
    fi
    echo "$current" | diff "$stamp" - | sed -n 's/^> [0-9a-f]*  /changed: /p' || true
    exit 1
    ;;
  write)
    digest "$@" > "$stamp.new"
    mv "$stamp.new" "$stamp"
    ;;
  *)
    echo "usage: stamp.sh check STAMP OUTPUT... -- INPUT... | write STAMP INPUT..." >&2
    exit 2
    ;;
esac
