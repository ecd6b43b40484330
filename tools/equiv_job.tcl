# Writes the equivalence job:
#   tclsh tools/equiv_job.tcl NETLIST WORK_DIR HINTS_DIR THREADS BUDGET_S 'CLOCKS' 'LIBERTY_FILES'
#
# The checker refuses links and inputs in its own folder, so WORK_DIR must be a real path and
# every input goes into WORK_DIR/in.

lassign $argv netlist work_dir hints_dir threads budget clocks liberty_files
set input_dir [file join $work_dir in]
file mkdir $input_dir

# Netlist without scan outputs
# The chains end on scan_out, which the RTL ties low, so the port becomes an inner wire of the
# copy and is compared nowhere. Function mode holds scan_en and scan_mode at 0.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+tdi_corrector\s*\(([^;]*)\);} $text header ports]} {
    puts stderr "equiv_job: no module tdi_corrector in $netlist"
    exit 1
}
set port_list [string range $text {*}$ports]
set trimmed [regsub {,\s*scan_out\s*} $port_list {}]
if {$trimmed eq $port_list} {
    puts stderr "equiv_job: $netlist has no port scan_out"
    exit 1
}
set text [string replace $text {*}$ports $trimmed]
set count [regsub {\moutput\s*(\[7:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text]
if {$count != 1} {
    puts stderr "equiv_job: $netlist declares scan_out $count times"
    exit 1
}
set channel [open [file join $input_dir net.v] w]
puts -nonewline $channel $text
close $channel

# Hints from synthesis
file delete -force [file join $input_dir hints]
file copy $hints_dir [file join $input_dir hints]

# Open values of the reference
# An x of the RTL (a read past the end of an array, say) may take any value in the netlist, so
# such findings need golden_x: dont_care, which the job then names.
set golden_x free
set channel [open [file join $input_dir ref.findings] r]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equiv_job: the reference has $line"
        set golden_x dont_care
    }
}
close $channel

# Job
set libraries [lmap library $liberty_files { format {'%s'} [file normalize $library] }]
set channel [open [file join $work_dir job.yaml] w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'tdi_corrector'"
puts $channel "verilog_design2_top: 'tdi_corrector'"
puts $channel "liberty_files: \[[join $libraries {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "clock_gates: as_enables"
puts $channel "constants: {scan_en: 0, scan_mode: 0}"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
