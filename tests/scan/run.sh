#!/bin/bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
database=${1:-${SCAN_DB:-$project/build/flow/6_final.odb}}
chains=${2:-${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}}
build=${SCAN_BUILD:-$project/build/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "$database" "$chains" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -f "$file" ] || { echo "scan: $file is missing"; exit 1; }
done
for tool in openroad python3 iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "scan: $tool is not installed"; exit 1; }
done
mkdir -p "$build"
rm -f "$build/l1pf.v" "$build/cells.v" "$build/chain_table.txt" "$build/scan.vvp" "$build/scan.log"
echo "scan: $database with $chains"

# NETLIST
SCAN_DB=$database SCAN_NETLIST=$build/l1pf.v openroad -no_init -exit "$here/write_netlist.tcl" \
    > "$build/netlist.log" 2>&1 || { cat "$build/netlist.log"; exit 1; }

# STRUCTURE
structure=0
python3 "$here/chains.py" "$build/l1pf.v" "$chains" "$build" "$kit" | tee "$build/structure.log" || structure=1
[ -f "$build/chain_table.txt" ] || { echo "scan: no chain table was written"; exit 1; }

# SHIFT SIMULATION
# The final drop's netlist names its top l1pf_final, with the same ports.
iverilog -g2012 -DSCAN_TOP="${FLOW_TOP:-l1pf}" -o "$build/scan.vvp" -s l1pf_scan_tb "$here/l1pf_scan_tb.sv" "$build/l1pf.v" "$build/cells.v" \
    "$project"/macros/*.sv > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }
vvp -n "$build/scan.vvp" +chains="$build/chain_table.txt" | tee "$build/scan.log"
grep -q "^SCAN PASS" "$build/scan.log" || exit 1
[ "$structure" -eq 0 ] || { echo "scan: the netlist's chains differ from $chains"; exit 1; }
