#!/usr/bin/env bash
# Usage: word_reset.sh TASK OUT_DIR   (TASK is prove, bad_valid or bad_reader)
set -euo pipefail

task=$1
out=$2

command -v sby > /dev/null || { echo "word_reset: sby not found" >&2; exit 1; }
command -v yices-smt2 > /dev/null || { echo "word_reset: yices-smt2 not found" >&2; exit 1; }

# Replace exactly one line of a file, or stop
replace_line() {
  local file=$1 from=$2 to=$3
  local count
  count=$(grep -cxF -- "$from" "$file" || true)
  if [ "$count" != 1 ]; then
    echo "word_reset: expected one line '$from' in $file, found $count" >&2
    exit 1
  fi
  FROM="$from" TO="$to" perl -i -pe 'if ($_ eq "$ENV{FROM}\n") { $_ = length($ENV{TO}) ? "$ENV{TO}\n" : "" }' "$file"
}

sources=$out/src_$task
rm -rf "$sources"
mkdir -p "$sources"
cp rtl/tdi_datapath.sv "$sources/tdi_datapath_mutant.sv"
cp rtl/line_accum.sv "$sources/line_accum.sv"

# The mutant drops the reset of the token word pipeline
mutant=$sources/tdi_datapath_mutant.sv
replace_line "$mutant" 'module tdi_datapath #(' 'module tdi_datapath_mutant #('
replace_line "$mutant" "      ctl_word_q <= '0;" ''

# The mutant's multipliers take the original's product whenever their operands match, which
# changes no value but spares the solver from proving two equal multipliers equal bit by bit.
replace_line "$mutant" '  y_blend #(' '  y_blend_mutant #('
replace_line "$mutant" '  x_interp #(' '  x_interp_mutant #('

original=word_reset_miter.u_original.u_y_blend.g_lane[L]
cp rtl/y_blend.sv "$sources/y_blend_mutant.sv"
replace_line "$sources/y_blend_mutant.sv" 'module y_blend #(' 'module y_blend_mutant #('
replace_line "$sources/y_blend_mutant.sv" \
  "    assign step = difference * signed'({1'b0, fy});" \
  "    assign step = (difference == $original.difference && fy == word_reset_miter.u_original.u_y_blend.fy)
        ? $original.step : difference * signed'({1'b0, fy});"

original=word_reset_miter.u_original.u_x_interp.g_lane[L]
cp rtl/x_interp.sv "$sources/x_interp_mutant.sv"
replace_line "$sources/x_interp_mutant.sv" 'module x_interp #(' 'module x_interp_mutant #('
replace_line "$sources/x_interp_mutant.sv" \
  '      assign product_next = operand_signed * tap_q[k];' \
  "      assign product_next = (operand_signed == $original.g_tap[k].operand_signed && tap_q[k] == $original.tap_q[k])
          ? $original.g_tap[k].product_next : operand_signed * tap_q[k];"
replace_line "$sources/x_interp_mutant.sv" \
  "      assign select_next = 4'(column - {select_word, 2'b00} + 9'(9 - L - k));" \
  "      assign select_next = (select_word == word_reset_miter.u_original.u_x_interp.select_word
          && select_xi == word_reset_miter.u_original.u_x_interp.select_xi)
          ? $original.g_tap[k].select_next : 4'(column - {select_word, 2'b00} + 9'(9 - L - k));"
replace_line "$sources/x_interp_mutant.sv" \
  '        operand_q[k] <= candidate[ctl_select_q[k]];' \
  "        operand_q[k] <= (ctl_select_q[k] == $original.ctl_select_q[k] && candidate == $original.g_tap[k].candidate)
            ? $original.g_tap[k].candidate[$original.ctl_select_q[k]] : candidate[ctl_select_q[k]];"
replace_line "$sources/x_interp_mutant.sv" \
  "    assign total = 27'(product_q[0]) + 27'(product_q[1]) + 27'(product_q[2]) + 27'(product_q[3]);" \
  "    assign total = (product_q[0] == $original.product_q[0] && product_q[1] == $original.product_q[1]
        && product_q[2] == $original.product_q[2] && product_q[3] == $original.product_q[3])
        ? $original.total : 27'(product_q[0]) + 27'(product_q[1]) + 27'(product_q[2]) + 27'(product_q[3]);"

# Bad inputs, which the proof must reject
case $task in
  prove) ;;
  bad_valid)
    replace_line "$mutant" "      ctl_valid_q <= '0;" ''
    ;;
  bad_reader)
    replace_line "$sources/line_accum.sv" \
      "      line_sol_q <= out_request && (store_word == 7'd0);" \
      "      line_sol_q <= store_word == 7'd0;"
    ;;
  *)
    echo "word_reset: unknown task $task" >&2
    exit 1
    ;;
esac

export WORD_RESET_SOURCES=$sources
start=$(date +%s)
status=0
sby -f checks/formal/word_reset.sby "$task" -d "$out/$task" > "$out/$task.log" 2>&1 || status=$?
grep -E 'summary|DONE|ERROR' "$out/$task.log" | sed 's/^SBY [ 0-9:]*//' || true
echo "word_reset: $task $(cut -d' ' -f1 "$out/$task/status" 2>/dev/null || echo ERROR) after $(( $(date +%s) - start )) s"
exit $status
