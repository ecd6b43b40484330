#!/bin/sh
# Scan flush of a stitched netlist: run_scan_flush.sh DIR NETLIST [SOURCE...]
# The chains are traced in the netlist first, and the flush must then find the same lengths.
# SIM and SIM_FLAGS come from the environment, as for run_sim_check.sh.

set -u

if [ $# -lt 2 ]; then
  echo "FAIL usage: $0 DIR NETLIST [SOURCE...]"
  exit 1
fi
dir=$1
netlist=$2
shift 2
here=$(dirname "$0")
mkdir -p "$dir"

# Chains in the netlist
python3 "$here/scan_chains.py" "$netlist" --lengths "$dir/lengths.txt" ${SCAN_SPARES:+--spares "$SCAN_SPARES"} \
  ${SCAN_SPARES_USED:+--used-spares "$SCAN_SPARES_USED"} > "$dir/chains.log" 2>&1
traced=$?
cat "$dir/chains.log"
if [ ! -s "$dir/lengths.txt" ]; then
  echo "FAIL no chain lengths were traced"
  exit 1
fi

# The flush runs long enough for a chain of twice the longest traced length
lengths=$(awk '{ printf "+length%d=%d ", NR - 1, $1 }' "$dir/lengths.txt")
longest=$(sort -n "$dir/lengths.txt" | tail -1)
"$here/run_sim_check.sh" "$dir" scan_flush_tb "SCAN FLUSH PASS" "$@" "$netlist" "$here/scan_flush_tb.sv" \
  -- +max_length=$((2 * longest + 16)) $lengths
flushed=$?

[ $traced -eq 0 ] && [ $flushed -eq 0 ]
