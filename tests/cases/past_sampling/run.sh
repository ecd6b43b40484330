#!/bin/sh
# Runs the $past sampling case: run.sh SIMULATOR_KIND [OUT_DIR [FILE_LIST]]
# SIMULATOR_KIND is signoff (built by SIGNOFF_SIM in OUT_DIR, then run by SIGNOFF_SIM_RUN there) or
# event (SIM). Exits 1 when any $past differs from the value sampled at the edge it names, and 2
# when the case could not be built, crashed or ended early.

set -u

kind=${1:-}
out=${2:-build/past_sampling/$kind}
case_dir=$(cd "$(dirname "$0")" && pwd)
list=$case_dir/${3:-files.f}
top=past_lanes_tb

if [ ! -s "$list" ]; then
  echo "FAIL missing file list $list"
  exit 2
fi
mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)
log=$out/sim.log
rm -f "$log"

# Build and run
case $kind in
  signoff)
    name="sign-off simulator"
    if [ -z "${SIGNOFF_SIM:-}" ] || [ -z "${SIGNOFF_SIM_RUN:-}" ]; then
      echo "FAIL SIGNOFF_SIM or SIGNOFF_SIM_RUN is not set"
      exit 2
    fi
    if ! (cd "$out" && $SIGNOFF_SIM -F "$list" --top $top > build.log 2>&1); then
      tail -20 "$out/build.log"
      echo "FAIL build of the case (log $out/build.log)"
      exit 2
    fi
    (cd "$out" && $SIGNOFF_SIM_RUN > "$log" 2>&1)
    status=$?
    ;;
  event)
    name="event-driven simulator"
    if [ -z "${SIM:-}" ]; then
      echo "FAIL SIM is not set"
      exit 2
    fi
    (cd "$out" && $SIM -F "$list" --top $top > "$log" 2>&1)
    status=$?
    ;;
  *)
    echo "FAIL usage: $0 signoff|event [OUT_DIR [FILE_LIST]]"
    exit 2
    ;;
esac

# Verdict
grep -E '^lane|FAIL' "$log"
failures=$(grep -c 'FAIL' "$log")
if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures lines where \$past differs from the sampled value ($name, log $log)"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL the $name exited with $status (log $log)"
  exit 2
fi
if ! grep -qx 'PAST CASE END' "$log"; then
  echo "FAIL the case ended early (log $log)"
  exit 2
fi
echo "PAST SAMPLING PASS ($name, $(grep -c '^lane' "$log") checks)"
