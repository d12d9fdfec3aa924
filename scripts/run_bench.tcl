# Run the testbench once for each plusargs entry of design.json, as sign-off does
# Usage: tclsh scripts/run_bench.tcl design.json LOG_DIR PERIOD_NS COMMAND..
# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
package require json

lassign $argv path logs period
set command [lrange $argv 3 end]

set file [open $path]
set bench [dict get [json::json2dict [read $file]] bench]
close $file
set limit [expr {[dict exists $bench seconds] ? 10 * [dict get $bench seconds] : 600}]

set failed {}
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ "" " " , / _} $plusargs]
  set log [file join $logs $name.log]
  set status [catch {exec timeout $limit {*}$command {*}$plusargs +period_ns=$period >& $log} message]
  set file [open $log]
  # Verilator's closing report follows the bench's own last line.
  set lines [lsearch -all -inline -not -glob [split [string trimright [read $file]] \n] "- *"]
  close $file
  if {$status || [lindex $lines end] ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
    lappend failed $name
    puts "FAIL $name: [lindex $lines end]"
  } else {
    puts "pass $name"
  }
}

if {[llength $failed]} {
  puts "[llength $failed] of [llength [dict get $bench plusargs]] runs failed, logs in $logs"
  exit 1
}
