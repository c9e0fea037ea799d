#!/bin/sh
set -e
if [ $# -lt 3 ]; then
  echo "usage: flow/stage.sh STAMP COMMAND INPUT..." >&2
  exit 2
fi
stamp=$1
command=$2
shift 2

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stage $stamp: missing input $input" >&2
    exit 1
  fi
done

# A stage reruns only when the command or the content of an input changes.
hash=$( { echo "$command"; sha1sum "$@"; } | sha1sum | cut -d' ' -f1)
if [ -f "$stamp.hash" ] && [ "$(cat "$stamp.hash")" = "$hash" ]; then
  echo "stage $stamp: inputs unchanged"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp.hash"
echo "stage $stamp: running"
if ! sh -c "$command" > "$stamp.log" 2>&1; then
  tail -n 20 "$stamp.log" >&2
  echo "stage $stamp: failed, see $stamp.log" >&2
  exit 1
fi
echo "$hash" > "$stamp.hash"
