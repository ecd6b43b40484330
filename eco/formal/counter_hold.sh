#!/usr/bin/env bash
# Usage: counter_hold.sh prove RTL_DIR OUT_DIR | counter_hold.sh bad RTL_DIR OUT_DIR PATCH...
set -euo pipefail

task=$1
rtl=$2
out=$3
shift 3

for tool in sby yices-smt2 patch; do
  command -v $tool > /dev/null || { echo "counter_hold: $tool not found" >&2; exit 1; }
done

# One proof run and its summary
run() {
  local name=$1 sources=$2 sby_task=$3
  local start status=0
  start=$(date +%s)
  COUNTER_HOLD_SOURCES=$sources sby -f eco/formal/counter_hold.sby "$sby_task" -d "$out/$name" \
    > "$out/$name.log" 2>&1 || status=$?
  grep -E 'summary: (engine|successful|counterexample trace|  failed assertion)|DONE|ERROR' "$out/$name.log" | sed 's/^SBY [ 0-9:]*//' || true
  echo "counter_hold: $name $(cut -d' ' -f1 "$out/$name/status" 2>/dev/null || echo ERROR) after $(( $(date +%s) - start )) s"
  return $status
}

mkdir -p "$out"

case $task in
  prove)
    run prove "$rtl" prove
    ;;

  # Each wrong patch must end in a counterexample, which the bad task expects
  bad)
    [ $# -gt 0 ] || { echo "counter_hold: no wrong patches given" >&2; exit 1; }
    missed=()
    for patch_file in "$@"; do
      name=bad_$(basename "$patch_file" .patch)
      sources=$out/src_$name
      rm -rf "$sources"
      mkdir -p "$sources"
      cp "$rtl/tdi_pkg.sv" "$rtl/sync_bit.sv" "$rtl/sequencer.sv" "$sources/"
      if ! patch -s -F 0 --no-backup-if-mismatch "$sources/sequencer.sv" < "$patch_file"; then
        echo "counter_hold: $patch_file does not apply to $rtl/sequencer.sv" >&2
        missed+=("$name")
        continue
      fi
      run "$name" "$sources" bad || missed+=("$name")
    done
    echo "counter_hold: $(( $# - ${#missed[@]} )) of $# wrong patches rejected"
    if [ ${#missed[@]} -gt 0 ]; then
      echo "counter_hold: not rejected: ${missed[*]}" >&2
      exit 1
    fi
    ;;

  *)
    echo "counter_hold: unknown task $task" >&2
    exit 1
    ;;
esac
