# One corner a session, since with both loaded the fast view gets the slow clock-to-output:
#   make --file=$FLOW_HOME/Makefile DESIGN_CONFIG=flow/gsb_slice/config.mk run \
#     RUN_SCRIPT=$PWD/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_CORNER=slow
# The slow session also writes the LEF; ABSTRACT_SOURCE picks a stage other than 3_place.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "3_place"}]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stem.odb

# The models are written without a driving cell on the clock port, which would add its delay to every arc.
# From the tree on, the clock is propagated, so that every arc carries the slice's own latency.
set ::env(GSB_TIMING_MODEL) 1
if {$stem ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[file exists $results/$stem.spef]} {
  read_spef $results/$stem.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set model $results/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model

# write_timing_model sets every derate aside, and the top derates no check arc, so the setup
# and hold arcs would leave out the slice's 5% OCV (10 ps of hold at FF on act_data). Each
# input's checks are measured again under the SDC's derates, from the port's arrival as the
# model counts them, and written over the model's.
set required {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
        -group_path_count 100000000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {$role ni {setup hold} || [$end is_path_delay]} continue
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set clock [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      set value [expr {$role eq "hold" ? $clock - $data + $margin : $data - $clock + $margin}]
      set key [list $name ${role}_rising $edge]
      if {![dict exists $required $key] || $value > [dict get $required $key]} {
        dict set required $key $value
      }
    }
  }
}

set file [open $model r]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set edge ""
set replaced 0
set shift 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head old tail]
            && [regexp {^(setup|hold)_} $type]} {
    if {![string match *_rising $type]} {
      utl::error FLW 962 "abstract: $pin has a $type check, which the derated arcs do not cover"
    }
    set key [list $pin $type $edge]
    if {![dict exists $required $key]} {
      utl::error FLW 963 "abstract: no derated $type path from $pin ($edge)"
    }
    set new [dict get $required $key]
    set shift [expr {max($shift, $new - $old)}]
    set line [format {%s%.5f%s} $head $new $tail]
    incr replaced
  }
  lappend out $line
}
set file [open $model w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 961 [format "abstract: %d setup and hold arcs derated, the largest by %+.2f ps" $replaced $shift]
if {$corner ne "slow"} {
  exit
}

# Every layer the slice uses is blocked whole, except M6: there only the tracks that
# are not reserved for the top are blocked, so the top can route on the reserved ones.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    odb::dbObstruction_destroy $obstruction
  }
}
set lef $results/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $m6] getGridY]
set every $::env(SLICE_RESERVED_M6_EVERY)
set half [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]
set rects {}
set low [$die yMin]
for {set index 0} {$index < [llength $tracks]} {incr index $every} {
  set track [lindex $tracks $index]
  set high [expr {$track - $half - $spacing}]
  if {$high > $low} {
    lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 [expr {$low / double($dbu)}] \
      [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
  }
  set low [expr {$track + $half + $spacing}]
}
if {$low < [$die yMax]} {
  lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 [expr {$low / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# The writer leaves the core margin open on some edges; every other layer is blocked to the
# die edge, and whatever it put on M6 gives way to the strips between reserved tracks.
set full [format "      RECT 0.000 0.000 %.3f %.3f ;" [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]]
set file [open $lef r]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend out $line
    lappend out "      LAYER M6 ;"
    lappend out {*}$rects
    continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip 1
    if {$layer ne "M6"} {
      lappend out $line $full
    }
    continue
  }
  if {!$skip} {
    lappend out $line
  }
}
set file [open $lef w]
puts $file [join $out "\n"]
close $file
utl::info FLW 960 "abstract: [llength $rects] M6 strips leave [expr {([llength $tracks] + $every - 1) / $every}] reserved tracks open"
