#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed.
#
#   flow/stage.sh STAGE UPSTREAM FILE... -- COMMAND...
#
# The stamp build/flow/stamps/STAGE.sha holds a hash of the upstream stage's
# stamp, the named files (path and content) and the command line. A checkout
# lays every file anew, so dates say nothing here. FILE@LABEL takes only the
# lines of flow/config.mk from the label comment '# LABEL' to the next stage
# label, so that a placement setting does not rerun synthesis.

set -euo pipefail

stage=$1
upstream=$2
shift 2

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "stage.sh: no command for $stage" >&2; exit 2; }
shift

stamps=build/flow/stamps
mkdir -p "$stamps"

digest () {
  if [ "$upstream" != "-" ]; then
    if [ ! -f "$stamps/$upstream.sha" ]; then
      echo "stage.sh: $upstream has not run" >&2
      exit 2
    fi
    cat "$stamps/$upstream.sha"
  fi
  for spec in "${files[@]}"; do
    file=${spec%@*}
    if [ ! -f "$file" ]; then
      echo "stage.sh: input $file of $stage is missing" >&2
      exit 2
    fi
    printf '%s ' "$spec"
    if [ "$spec" = "$file" ]; then
      sha256sum < "$file"
    else
      awk -v label="# ${spec#*@}" '
        /^# (common|synthesis|floorplan|placement|clock tree|routing|finishing)$/ { inside = ($0 == label) }
        inside' "$file" | sha256sum
    fi
  done
  printf '%s\n' "$*"
}

wanted=$(digest "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamps/$stage.sha" ] && [ "$(cat "$stamps/$stage.sha")" = "$wanted" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamps/$stage.sha"
echo "$stage: running"
start=$(date +%s)
"$@"
echo "$wanted" > "$stamps/$stage.sha"
echo "$stage: done in $(( $(date +%s) - start )) s"
