#!/usr/bin/env bash
# Stage stamps
set -euo pipefail

action=$1
stamp=$2
shift 2

# Digest every input by name and content, so that a stage reruns on a change
# of content and never on a newer date
digest() {
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "stamp: input $file is missing" >&2
      exit 2
    fi
    printf '%s %s\n' "$file" "$(sha256sum <"$file" | cut -d' ' -f1)"
  done | sha256sum | cut -d' ' -f1
}

# Compare with the stamp, or write it
case $action in
  check)
    [[ -f $stamp ]] && [[ $(cat "$stamp") == "$(digest "$@")" ]]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    digest "$@" >"$stamp"
    ;;
  *)
    echo "stamp: the action is check or write, not $action" >&2
    exit 2
    ;;
esac
