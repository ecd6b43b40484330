#!/usr/bin/env bash
# Usage: window_file.sh TASK SHIFT_RTL FILE_RTL OUT_DIR   (TASK is prove, reset, bad_prove or bad_reset)
set -euo pipefail

task=$1
shift_rtl=$2
file_rtl=$3
out=$4

for tool in sby z3 perl; do
  command -v $tool > /dev/null || { echo "window_file: $tool not found" >&2; exit 1; }
done

# Replace exactly one line of a file, or stop
replace_line() {
  local file=$1 from=$2 to=$3
  local count
  count=$(grep -cxF -- "$from" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "window_file: expected one line '$from' in $file, found $count" >&2
    exit 1
  fi
  FROM="$from" TO="$to" perl -i -pe 'if ($_ eq "$ENV{FROM}\n") { $_ = length($ENV{TO}) ? "$ENV{TO}\n" : "" }' "$file"
}

sources=$out/src_$task
rm -rf "$sources"
mkdir -p "$sources"
cp "$shift_rtl/tdi_pkg.sv" "$shift_rtl/clock_gate.sv" "$sources/"
cp "$shift_rtl/x_interp.sv" "$sources/x_interp_shift.sv"
cp "$file_rtl/x_interp.sv" "$sources/x_interp.sv"
replace_line "$sources/x_interp_shift.sv" 'module x_interp #(' 'module x_interp_shift #('

# The multipliers and the four-way sums are the same code in both designs, so the proof takes them
# as free functions of their operands: each step the shift register's products and sums are free
# values, and the window file takes them wherever its operands and taps, or products, match. This
# spares the solver the multipliers and leaves operands and taps to be proved equal.
shift=window_file_miter.u_shift.g_lane[L]
replace_line "$sources/x_interp_shift.sv" \
  '      assign product_next = operand_signed * tap_q[k];' \
  '      assign product_next = window_file_miter.free_product[L][k];'
replace_line "$sources/x_interp_shift.sv" \
  "    assign total = 27'(product_q[0]) + 27'(product_q[1]) + 27'(product_q[2]) + 27'(product_q[3]);" \
  '    assign total = window_file_miter.free_total[L];'
replace_line "$sources/x_interp.sv" \
  '      assign product_next = operand_signed * tap_q[k];' \
  "      assign product_next = (operand_signed == $shift.g_tap[k].operand_signed && tap_q[k] == $shift.tap_q[k])
          ? $shift.g_tap[k].product_next : window_file_miter.other_product[L][k];"
replace_line "$sources/x_interp.sv" \
  "    assign total = 27'(product_q[0]) + 27'(product_q[1]) + 27'(product_q[2]) + 27'(product_q[3]);" \
  "    assign total = (product_q[0] == $shift.product_q[0] && product_q[1] == $shift.product_q[1]
        && product_q[2] == $shift.product_q[2] && product_q[3] == $shift.product_q[3])
        ? $shift.total : window_file_miter.other_total[L];"

# Wrong variants, each of which its proof must reject: for the proof from corresponding states a
# select that reads the entry one word too new, and for the proof across resets a reset code one
# word off, which no run without a reset can see
case $task in
  prove|reset) ;;
  bad_prove)
    replace_line "$sources/x_interp.sv" \
      "      assign rotated = 4'(pointer_q[source == 2'(PIXELS - 1)]) + 4'(flat[4:2]);" \
      "      assign rotated = 4'(pointer_q[source == 2'(PIXELS - 1)]) + 4'(flat[4:2]) + 4'd1;"
    ;;
  bad_reset)
    replace_line "$sources/x_interp.sv" \
      "          ctl_entry_q[k] <= {2'((L + k + 3) % PIXELS), 3'((L + k + 3) / PIXELS)};" \
      "          ctl_entry_q[k] <= {2'((L + k + 3) % PIXELS), 3'((L + k + 3) / PIXELS + 1)};"
    ;;
  *)
    echo "window_file: unknown task $task" >&2
    exit 1
    ;;
esac

export WINDOW_FILE_SOURCES=$sources
start=$(date +%s)
status=0
sby -f checks/formal/window_file.sby "$task" -d "$out/$task" > "$out/$task.log" 2>&1 || status=$?
grep -E 'summary|DONE|ERROR' "$out/$task.log" | sed 's/^SBY [ 0-9:]*//' || true
echo "window_file: $task $(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR) after $(( $(date +%s) - start )) s"
exit $status
