#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128.
set -euo pipefail

kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
copy="${1:-build/flow/platform/asap7}"

rm -rf "$copy.new"
mkdir -p "$(dirname "$copy")"
cp -r "$kit" "$copy.new"

# withdrawn shape
find "$copy.new" -name 'fakeram_256x128*' -print -delete
if grep -rlq 'fakeram_256x128' "$copy.new/lef" "$copy.new/lib" "$copy.new/verilog" "$copy.new/gds"; then
  echo "fakeram_256x128 is still named in the platform copy" >&2
  exit 1
fi

rm -rf "$copy"
mv "$copy.new" "$copy"
echo "platform copy in $copy"
