#!/bin/sh
# Runs a command only when its inputs or its command line changed since the last good run.
# Usage: if_changed.sh STAMP INPUT... -- COMMAND...
stamp=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
[ "$1" = "--" ] || { echo "if_changed.sh: no command after --" >&2; exit 2; }
shift

for input in $inputs; do
  [ -f "$input" ] || { echo "if_changed.sh: missing input $input" >&2; exit 2; }
done
sum=$( { printf '%s\n' "$*"; cat $inputs; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "up to date: $stamp"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@" || exit 1
echo "$sum" > "$stamp"
