#!/usr/bin/env bash
# Usage: queue_head.sh TASK OUT_DIR [SRC_RTL_DIR]   (TASK is prove, bad_count or bad_entry)
set -euo pipefail

task=$1
out=$2
rtl=${3:-build/lp/src/rtl}

for tool in sby yices-smt2 perl; do
  command -v $tool > /dev/null || { echo "queue_head: $tool not found" >&2; exit 1; }
done

# Replace exactly one line of a file, or stop; with ABOVE, only the line that directly follows it
replace_line() {
  local file=$1 from=$2 to=$3 above=${4-}
  local count
  count=$(FROM="$from" ABOVE="$above" perl -ne '
    $n++ if $_ eq "$ENV{FROM}\n" && ($ENV{ABOVE} eq "" || $p eq "$ENV{ABOVE}\n");
    $p = $_;
    END { print $n + 0 }' "$file")
  if [ "$count" != 1 ]; then
    echo "queue_head: expected one line '$from' in $file, found $count" >&2
    exit 1
  fi
  FROM="$from" TO="$to" ABOVE="$above" perl -i -pe '
    my $match = $_ eq "$ENV{FROM}\n" && ($ENV{ABOVE} eq "" || $p eq "$ENV{ABOVE}\n");
    $p = $_;
    $_ = length($ENV{TO}) ? "$ENV{TO}\n" : "" if $match' "$file"
}

sources=$out/src_$task
rm -rf "$sources"
mkdir -p "$sources"
cp "$rtl/tdi_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sync_bit.sv" "$rtl/sequencer.sv" "$sources/"
cp "$rtl/sequencer.sv" "$sources/sequencer_mutant.sv"

# The mutant clears its queue head to 2 while stopped, and to 0 in reset as before
mutant=$sources/sequencer_mutant.sv
replace_line "$mutant" 'module sequencer (' 'module sequencer_mutant ('
replace_line "$mutant" "      queue_head_q <= '0;" "      queue_head_q <= 2'd2;" '    end else if (!running_q) begin'

# Bad inputs, each of which must end in an output difference: a count that is kept while stopped,
# which starts a pass after the next start, and a reset value in the entry that the mutant's head
# reads while its queue is empty, which reaches kernel_phase
case $task in
  prove) ;;
  bad_count)
    replace_line "$mutant" \
      '  assign count_enable = ~running_q | (enqueue ^ pass_start);' \
      '  assign count_enable = enqueue ^ pass_start;'
    ;;
  bad_entry)
    replace_line "$mutant" \
      "        queue_buffer_q[i] <= 1'b0;" \
      "        queue_buffer_q[i] <= 1'(i == 2);"
    ;;
  *)
    echo "queue_head: unknown task $task" >&2
    exit 1
    ;;
esac

export QUEUE_HEAD_SOURCES=$sources
start=$(date +%s)
status=0
sby -f checks/formal/queue_head.sby "$task" -d "$out/$task" > "$out/$task.log" 2>&1 || status=$?
grep -E 'summary|DONE|ERROR|Assert failed' "$out/$task.log" | sed 's/^SBY [ 0-9:]*//' || true
echo "queue_head: $task $(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR) after $(( $(date +%s) - start )) s"
exit $status
