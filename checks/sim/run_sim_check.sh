#!/bin/sh
# Runs one simulation check: run_sim_check.sh DIR TOP PASS_LINE SOURCE... [-- PLUSARG...]
# The simulator command comes from SIM (and SIM_FLAGS) in the environment. The check passes only
# on a clean exit with its PASS line in the log.

set -u

if [ $# -lt 4 ]; then
  echo "FAIL usage: $0 DIR TOP PASS_LINE SOURCE... [-- PLUSARG...]"
  exit 1
fi
dir=$1
top=$2
pass_line=$3
shift 3

if [ -z "${SIM:-}" ]; then
  echo "FAIL SIM is not set"
  exit 1
fi

# File list
mkdir -p "$dir"
list=$dir/files.f
echo "+define+FUNCTIONAL" > "$list"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -s "$1" ]; then
    echo "FAIL missing source $1"
    exit 1
  fi
  echo "$1" >> "$list"
  shift
done
[ $# -gt 0 ] && shift

# Run
log=$dir/sim.log
$SIM ${SIM_FLAGS:-} -f "$list" --top "$top" "$@" > "$log" 2>&1
status=$?
grep -E '^(FAIL|chain|read|checked|resets|shift|RESET X|SCAN FLUSH)|ERROR' "$log" | head -60

if [ $status -ne 0 ]; then
  echo "FAIL $top exited with $status (log $log)"
  exit 1
fi
if ! grep -qx "$pass_line" "$log"; then
  echo "FAIL $top ended without \"$pass_line\" (log $log)"
  exit 1
fi
exit 0
