# The clock trunk route of a level (trunk_pass.tcl), between global and detailed routing. Each
# pass runs in an openroad session of its own; the last one's database replaces 5_1_grt.odb, the
# global route's is kept as 5_1_grt_global.odb, and the stock detailed route then routes every
# other net around the fixed trunks.
set results $::env(RESULTS_DIR)
file copy -force $results/5_1_grt.odb $results/5_1_grt_global.odb
set input $results/5_1_grt_global.odb
set pass [file join [file dirname [file normalize [info script]]] trunk_pass.tcl]
for {set step 0} {$step <= $::env(TRUNK_REPAIR_ROUNDS)} {incr step} {
  set output $results/5_1_trunk_$step.odb
  set log $::env(LOG_DIR)/5_1_trunk_$step.log
  set ::env(TRUNK_STEP) $step
  set ::env(TRUNK_INPUT) $input
  set ::env(TRUNK_OUTPUT) $output
  file delete $output
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $pass >& $log} message]
      || ![file exists $output]} {
    utl::error FLW 998 "trunk route: step $step failed, see $log: $message"
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {FLW-099[0-7]} $line]} {
      puts $line
    }
  }
  close $file
  set input $output
}
file copy -force $input $results/5_1_grt.odb
utl::info FLW 999 "trunk route: [file tail $input] is the detailed route's input"
