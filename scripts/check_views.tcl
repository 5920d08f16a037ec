set step $::env(CHECK_STEP)
set level $::env(CHECK_LEVEL)
set views $::env(CHECK_VIEWS)
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc kit_libs {corner} {
  set kit [dict get {slow SS typical TT fast FF} $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      foreach file [lsort [glob -nocomplain $folder/asap7sc7p5t_${part}_${vt}_${kit}_nldm_*.lib*]] {
        # the kit's second release of one FF library, which the platform does not use
        if {![string match *_250407.lib* $file]} {
          lappend libs $file
        }
      }
    }
  }
  if {[llength $libs] != 15} {
    error "found [llength $libs] kit libraries at $kit in $folder, not 15"
  }
  return [concat $libs [lsort [glob $folder/fakeregfile_*.lib]]]
}

# reserved layer and the setting that spaces its tracks, by level
proc reserved_tracks {block} {
  lassign [dict get {gsb_slice {M6 SLICE_RESERVED_M6_EVERY} gsb_top {M7 TOP_RESERVED_M7_EVERY}} $::level] \
    name setting
  set config [open flow/$::level/config.mk r]
  set found [regexp -line "^export $setting\\s*=\\s*(\\d+)" [read $config] -> every]
  close $config
  if {!$found} {
    error "flow/$::level/config.mk sets no $setting"
  }
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set range [list [$die yMin] [$die yMax]]
  } else {
    set tracks [$grid getGridX]
    set range [list [$die xMin] [$die xMax]]
  }
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index $every} {
    set track [lindex $tracks $index]
    if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
      lappend reserved $track
    }
  }
  return [list $layer $reserved]
}

# rising value of a clock tree path at clk, read from the Liberty text
proc clock_tree_path {file side} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set pattern [format {%s_clock_tree_path;.*?cell_rise.*?values\("([-0-9.eE+]+)"\)} $side]
  if {$start < 0 || ![regexp -start $start $pattern $text -> value]} {
    error "$file: no rising ${side}_clock_tree_path value at clk"
  }
  return $value
}

proc edge {box die} {
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {![llength $edges]} { return inside }
  return [join $edges +]
}

proc shapes {boxes die} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [edge $box $die] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

proc first {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

# LEF against the database, and the facts that the GDS check compares with
proc check_layout {} {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  read_lef $::views/$::level.lef
  set master [[ord::get_db] findMaster $::level]
  if {$master eq "NULL"} {
    error "$::views/$::level.lef has no macro $::level"
  }

  set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
  result [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$master getWidth] == [$die xMax]
                && [$master getHeight] == [$die yMax] && [$master getType] eq "BLOCK"}] \
    "LEF outline $size, class [$master getType], equals the die"

  set missing {}
  set differ {}
  set layers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend missing $name
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set want [shapes $boxes $die]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    set have [shapes $boxes $die]
    if {$want ne $have || [$bterm getIoType] ne [$mterm getIoType] || [$bterm getSigType] ne [$mterm getSigType]} {
      lappend differ $name
    }
    foreach place [lsort -unique [lmap shape $want {lrange $shape 0 1}]] {
      dict incr layers $place
    }
  }
  set extra {}
  foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
      lappend extra [$mterm getName]
    }
  }
  result [expr {![llength $missing]}] "every one of [llength [$block getBTerms]] database pins is in the LEF[expr {[llength $missing] ? ", missing: [first $missing]" : ""}]"
  result [expr {![llength $extra]}] "the LEF has no pin beyond the database's[expr {[llength $extra] ? ": [first $extra]" : ""}]"
  result [expr {![llength $differ]}] "pin layers, edges, shapes, directions and uses equal the database's[expr {[llength $differ] ? ", not on [first $differ]" : ""}]"
  dict for {place count} $layers {
    puts "  $count pins on [lindex $place 0], [lindex $place 1]"
  }

  # no obstruction may reach a reserved track or the space that its wire needs
  lassign [reserved_tracks $block] layer reserved
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set strips {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend strips [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    }
  }
  set blocked {}
  foreach strip $strips {
    lassign $strip low high
    foreach track $reserved {
      if {$high > $track - $keep && $low < $track + $keep} {
        lappend blocked [format "%.3f um" [expr {$track / double($dbu)}]]
      }
    }
  }
  set blocked [lsort -unique $blocked]
  result [expr {[llength $strips] && ![llength $blocked]}] \
    "[llength $strips] [$layer getName] obstructions leave all [llength $reserved] reserved tracks open[expr {[llength $blocked] ? ", not at [first $blocked]" : ""}]"

  set facts [open $::env(CHECK_FACTS) w]
  puts $facts [format "outline %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr blocks [[$inst getMaster] getName]
    }
  }
  dict for {name count} $blocks {
    set kind [expr {[file exists [file dirname $::views]/$name/$name.lef] ? "hardened" : "macro"}]
    puts $facts "$kind $name $count"
  }
  close $facts
}

# the three timing models: readable, named as the level, with the clock latency at clk
proc check_models {} {
  set latencies {}
  foreach corner {slow typical fast} {
    set file $::views/${::level}_$corner.lib
    read_liberty $file
    set cell [get_lib_cells ${::level}_$corner/$::level]
    # the latency arcs have no start pin and end at the clock pin
    set arcs {}
    foreach arcset [$cell timing_arc_sets] {
      if {[[$arcset to] name] eq "clk"} {
        dict incr arcs [sta::TimingArcSet_role $arcset]
      }
    }
    result [expr {[dict exists $arcs "min clock tree path"] && [dict exists $arcs "max clock tree path"]}] \
      "[file tail $file]: clock tree latency at clk"

    set early [clock_tree_path $file min]
    set late [clock_tree_path $file max]
    result [expr {$early <= $late}] [format "clock arrivals behind clk at %s from %.1f to %.1f ps" $corner $early $late]
    lappend latencies $late

    # the latest register sits inside a slice, so the top's latency must cover the slice's own
    if {$::level eq "gsb_top"} {
      set slice [clock_tree_path [file dirname $::views]/gsb_slice/gsb_slice_$corner.lib max]
      result [expr {$late > $slice}] [format "the latest arrival covers the %.1f ps inside the slice" $slice]
    }
  }

  # a model written with several corners loaded takes the slow arcs at every corner
  lassign $latencies slow typical fast
  result [expr {$slow > $typical && $typical > $fast}] "clock latency falls from the slow to the fast model"
}

# netlist, parasitics and one mode's constraints at one corner, on the kit's and the views' models
proc check_timing {} {
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  if {$::level eq "gsb_top"} {
    read_liberty [file dirname $::views]/gsb_slice/gsb_slice_$corner.lib
  }
  read_verilog $::views/$::level.v
  link_design $::level
  puts "  [llength [get_cells *]] instances, [llength [get_ports *]] ports"

  read_spef $::views/$::level.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  set open 0
  foreach line [lrange [split $report "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    } else {
      incr open
    }
  }
  result [expr {![llength $loaded]}] "every driver with a load has parasitics ($open without a load have none)[expr {[llength $loaded] ? ", not [first $loaded]" : ""}]"

  read_sdc $::views/$::level.$mode.sdc
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  result [expr {"core_clk" in $clocks}] "$mode constraints define [join $clocks {, }]"
  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
    puts "  $line ps"
  }
}

if {[catch {check_$step} message]} {
  puts "FAIL $step: $message"
  exit 1
}
exit [expr {$failures ? 1 : 0}]
