set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The parasitics come first, because the SDC picks its reference register by the clock arrivals.
read_spef $::env(VIEW_SPEF)

# the timing model is written from the functional constraints, without a driver on the clock pins
set ::clock_tree_built 1
if {$mode eq ""} {
  set ::env(GSB_TIMING_MODEL) 1
  read_sdc flow/sdc/$level.func.sdc
} else {
  read_sdc flow/sdc/$level.$mode.sdc
}

if {$mode ne ""} {
  write_sdc -no_timestamp $out/$level.$mode.sdc
  exit
}

set model $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# write_timing_model takes a slice's clock pin as a sink and leaves out the latency inside the slice,
# so the model's latest clock arrival would be the slice pin's. The clock tree paths are written again
# from the latency report, which counts the slice's own latency. The model holds no derate, so the
# report is taken without one too.
unset_timing_derate
set latencies {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  sta::redirect_string_begin
  report_clock_latency -clock [get_name $clock] -include_internal_latency
  set report [sta::redirect_string_end]
  set edge ""
  foreach line [split $report "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set latencies $port min_clock_tree_path $edge $early
      dict set latencies $port max_clock_tree_path $edge $late
    }
  }
}

set file [open $model r]
set lines [split [read $file] "\n"]
close $file
set text {}
set pin ""
set type ""
set edge ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]
            && [dict exists $latencies $pin $type $edge]} {
    set line [format {%s%.5f%s} $head [dict get $latencies $pin $type $edge] $tail]
    incr replaced
  }
  lappend text $line
}
if {$replaced != 4 * [dict size $latencies]} {
  utl::error FLW 973 "views: $replaced clock tree path values replaced in $model, not [expr {4 * [dict size $latencies]}]"
}
set file [open $model w]
puts $file [join $text "\n"]
close $file
dict for {port values} $latencies {
  utl::info FLW 974 [format "views: clock tree paths at %s from %.1f to %.1f ps (rise)" $port \
    [dict get $values min_clock_tree_path rise] [dict get $values max_clock_tree_path rise]]
}

if {$corner ne "slow"} {
  exit
}

# abstract
# Every layer is blocked whole except M7, where only the strips between the chip's reserved
# tracks are blocked. The reserved tracks are taken from the floorplan's setting and must
# match the one-track obstructions that the floorplan drew on them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]

set config [open flow/$level/config.mk r]
if {![regexp -line {^export TOP_RESERVED_M7_EVERY\s*=\s*(\d+)} [read $config] -> every]} {
  utl::error FLW 970 "views: flow/$level/config.mk sets no TOP_RESERVED_M7_EVERY"
}
close $config
set reserved {}
set tracks [[$block findTrackGrid $m7] getGridX]
for {set index 0} {$index < [llength $tracks]} {incr index $every} {
  set track [lindex $tracks $index]
  if {$track >= [$die xMin] && $track <= [$die xMax]} {
    lappend reserved $track
  }
}

set drawn {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend drawn [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[lsort -integer $drawn] ne $reserved} {
  utl::error FLW 971 "views: the database has [llength $drawn] M7 track obstructions, the setting gives [llength $reserved] reserved tracks, and they differ"
}

set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

set strips {}
set low [$die xMin]
foreach track $reserved {
  set high [expr {$track - $half - $spacing}]
  if {$high > $low} {
    lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] \
      [expr {[$die yMin] / double($dbu)}] [expr {$high / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  }
  set low [expr {$track + $half + $spacing}]
}
if {$low < [$die xMax]} {
  lappend strips [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

set full [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set file [open $lef r]
set lines [split [read $file] "\n"]
close $file
set text {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend text $line "      LAYER M7 ;" {*}$strips
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip 1
    if {$layer ne "M7"} {
      lappend text $line $full
    }
    continue
  }
  if {!$skip} {
    lappend text $line
  }
}
set file [open $lef w]
puts $file [join $text "\n"]
close $file
utl::info FLW 972 "views: [llength $strips] M7 strips leave [llength $reserved] reserved tracks open"
