#!/usr/bin/env bash
# Usage: scripts/stage.sh NAME [-i INPUT]... [-o OUTPUT]... -- COMMAND [ARG]...
set -euo pipefail

name=$1
shift
inputs=()
outputs=()
while [ $# -gt 0 ]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    --) shift; break ;;
    *) echo "stage $name: unknown option $1" >&2; exit 2 ;;
  esac
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command" >&2
  exit 2
fi

stamp_dir=${STAMP_DIR:-build/stamps}
stamp=$stamp_dir/$name.sha
mkdir -p "$stamp_dir"

# The stamp holds one hash over the command line and the content of every input,
# so a stage reruns when either changes, never because of a file date.
digest() {
  local command="$*"
  printf '%s\n' "${command//$PWD/.}"
  for input in "${inputs[@]}"; do
    if [ -d "$input" ]; then
      (cd "$input" && find -L . -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum)
    elif [ -f "$input" ]; then
      # The name is written relative to the checkout, so that a stamp holds in another one.
      printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "${input#$PWD/}"
    else
      echo "stage $name: missing input $input" >&2
      return 1
    fi
  done
}
current=$(digest "$@" | sha256sum | cut -d' ' -f1)

up_to_date=1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$current" ]; then
  up_to_date=0
fi
for output in "${outputs[@]}"; do
  [ -e "$output" ] || up_to_date=0
done
if [ $up_to_date -eq 1 ]; then
  echo "stage $name: up to date"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running $*"
"$@"
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "stage $name: command did not write $output" >&2
    exit 1
  fi
done
echo "$current" > "$stamp"
