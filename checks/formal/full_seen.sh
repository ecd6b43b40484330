#!/usr/bin/env bash
# Usage: full_seen.sh TASK OUT_DIR [SRC_RTL_DIR]   (TASK is prove, bad_no_clear or bad_open_loop)
set -euo pipefail

task=$1
out=$2
rtl=${3:-build/metal/src/rtl}

for tool in sby yices-smt2 perl; do
  command -v $tool > /dev/null || { echo "full_seen: $tool not found" >&2; exit 1; }
done

# Replace exactly one line, or one block of lines, of a file, or stop
replace_line() {
  local file=$1 from=$2 to=$3
  local count
  count=$(FROM="$from" perl -ne '$n++ if $_ eq "$ENV{FROM}\n"; END { print $n + 0 }' "$file")
  if [ "$count" != 1 ]; then
    echo "full_seen: expected one line '$from' in $file, found $count" >&2
    exit 1
  fi
  FROM="$from" TO="$to" perl -i -pe '$_ = "$ENV{TO}\n" if $_ eq "$ENV{FROM}\n"' "$file"
}

replace_block() {
  local file=$1 from=$2 to=$3
  local count
  count=$(FROM="$from" perl -0777 -ne '$n++ while /\Q$ENV{FROM}\E/g; END { print $n + 0 }' "$file")
  if [ "$count" != 1 ]; then
    printf 'full_seen: expected one block in %s, found %s:\n%s\n' "$file" "$count" "$from" >&2
    exit 1
  fi
  FROM="$from" TO="$to" perl -0777 -i -pe 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$file"
}

sources=$out/src_$task
rm -rf "$sources"
mkdir -p "$sources"
for name in tdi_pkg clock_gate sync_bit sequencer row_fetch y_blend x_interp pixel_round line_accum tdi_datapath; do
  cp "$rtl/$name.sv" "$sources/"
done
cp "$rtl/sequencer.sv" "$sources/sequencer_mutant.sv"

# The mutant is m20 of the mutation test, in which full_seen_q keeps its value through rst_n. The
# tool cannot take a register whose asynchronous load is its own output (a logic loop), so the
# register is written as the same hold on the clock: it loads only on a clk edge with rst_n high.
mutant=$sources/sequencer_mutant.sv
replace_line "$mutant" 'module sequencer (' 'module sequencer_mutant ('
replace_block "$mutant" "  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_seen_q <= 1'b0;
    end else begin
      full_seen_q <= ~run_start & (full_seen_q | full_line);
    end
  end" "  always_ff @(posedge clk) begin
    if (rst_n) begin
      full_seen_q <= ~run_start & (full_seen_q | full_line);
    end
  end"

# Bad inputs, each of which must end in a counterexample from reset. Without the clear at the run
# start the mutant runs on with its start value, which the proof's relation catches at the start;
# its first warm-up line would set EVENTS.PARTIAL about 150 cycles later, deeper than the solver
# reaches. With line_done and line_partial as free inputs in place of its datapath's (bad_open_loop,
# the miter's LOOP) the lost reset reaches events at once.
case $task in
  prove | bad_open_loop) ;;
  bad_no_clear)
    replace_line "$mutant" \
      '      full_seen_q <= ~run_start & (full_seen_q | full_line);' \
      '      full_seen_q <= full_seen_q | full_line;'
    ;;
  *)
    echo "full_seen: unknown task $task" >&2
    exit 1
    ;;
esac

export FULL_SEEN_SOURCES=$sources
start=$(date +%s)
status=0
sby -f checks/formal/full_seen.sby "$task" -d "$out/$task" > "$out/$task.log" 2>&1 || status=$?
grep -E 'summary|DONE|ERROR|Assert failed' "$out/$task.log" | sed 's/^SBY [ 0-9:]*//' || true
echo "full_seen: $task $(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR) after $(( $(date +%s) - start )) s"
exit $status
