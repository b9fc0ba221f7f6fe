#!/bin/sh
# Content stamp: flow/stamp.sh STAMP [FILE | -t TEXT]...
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# names and contents of the inputs, plus any settings given as text
list=$(mktemp)
trap 'rm -f "$list" "$list.new"' EXIT
while [ $# -gt 0 ]; do
  if [ "$1" = "-t" ]; then
    printf 'text %s\n' "$2" >>"$list"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: $1 is missing (for $stamp)" >&2
    exit 1
  fi
  printf 'file %s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$list"
  shift
done

# The stamp keeps its date unless the hash moved, so make reruns a stage only on a change of content.
sha256sum <"$list" | cut -d' ' -f1 >"$list.new"
if ! cmp -s "$list.new" "$stamp"; then
  mv "$list.new" "$stamp"
  echo "stamp: $stamp changed"
fi
