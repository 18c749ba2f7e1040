#!/bin/bash
# usage: scripts/stage.sh STAMP RESULT COMMAND INPUT...
# runs COMMAND when the content of the inputs (files or folders) differs from the last successful run
set -euo pipefail

stamp=$1
result=$2
command=$3
shift 3

hash=$(
  {
    echo "$command"
    echo "${STAGE_SETTINGS:-}"
    for input in "$@"; do
      if [ -d "$input" ]; then
        find "$input" -type f | LC_ALL=C sort | while read -r file; do
          echo "$file"
          cat "$file"
        done
      elif [ -f "$input" ]; then
        echo "$input"
        cat "$input"
      else
        echo "missing input $input" >&2
        exit 1
      fi
    done
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$result" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp") is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
bash -c "$command"
if [ ! -f "$result" ]; then
  echo "$(basename "$stamp"): $result was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
