#!/bin/bash
set -e
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
# Another RTL tree, with its own macros/, may be given as the first argument.
root=${1:-$project}
build=${XCHECK_BUILD:-$project/build/xcheck}
mkdir -p "$build"

files=$(python3 -c "import json,sys; d=json.load(open('$project/design.json')); print(' '.join('$root/' + f for f in d['files']))")
iverilog -g2012 -o "$build/xcheck.vvp" -s l1pf_xcheck_tb "$here/l1pf_xcheck_tb.sv" "$here/cells.v" $files "$root"/macros/*.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
