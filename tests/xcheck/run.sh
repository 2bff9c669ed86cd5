#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
# Another RTL tree, with its own macros/, may be given as the first argument.
root=${1:-$project}
design=${FLOW_DESIGN:-design.json}
[[ $design = /* ]] || design=$project/$design
for tool in python3 iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "xcheck: $tool is not installed"; exit 1; }
done
[ -f "$design" ] || { echo "xcheck: $design is missing"; exit 1; }

# DESIGN
fields=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print(design['top'], ','.join(design.get('defines') or []) or '-', ','.join(design['files']))" "$design")
read -r top defines files <<< "$fields"
if [ -n "${FLOW_TOP:-}" ] && [ "$FLOW_TOP" != "$top" ]; then
    echo "xcheck: FLOW_TOP is $FLOW_TOP but the top of $design is $top"
    exit 1
fi
options=(-DXCHECK_TOP="$top")
[ "$defines" = - ] || for define in ${defines//,/ }; do options+=(-D"$define"); done
sources=()
for file in ${files//,/ }; do sources+=("$root/$file"); done
build=${XCHECK_BUILD:-$project/build/xcheck/$top}
mkdir -p "$build"
rm -f "$build/xcheck.vvp" "$build/xcheck.log"
echo "xcheck: $top from $design"

# SIMULATION
iverilog -g2012 "${options[@]}" -o "$build/xcheck.vvp" -s l1pf_xcheck_tb "$here/l1pf_xcheck_tb.sv" "$here/cells.v" \
    "${sources[@]}" "$root"/macros/*.sv > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
