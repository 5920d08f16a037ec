set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc find_insts {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc find_one_inst {pattern} {
  set names [find_insts $pattern]
  if {[llength $names] != 1} {
    utl::error FLW 900 "floorplan: $pattern matches [llength $names] instances"
  }
  return [lindex $names 0]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins of one group are spread evenly over a stretch of one edge, in the order given.
proc place_pin_group {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] ; set size {0.024 0.384} }
      north { set location [list $along $die_y] ; set size {0.024 0.384} }
      west  { set location [list 0 $along] ; set size {0.384 0.024} }
      east  { set location [list $die_x $along] ; set size {0.384 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# scan_in[i] beside scan_out[i], chain by chain
proc scan_pairs {first count} {
  set names {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Every nth track of a layer inside a box gets a routing obstruction one track wide,
# so that no shape of this level is drawn on it.
proc reserve_tracks {layer_name every box} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  lassign $box x1 y1 x2 y2
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for {set index 0} {$index < [llength $tracks]} {incr index $every} {
    set track [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$track < $y1 || $track > $y2} continue
      odb::dbObstruction_create $block $layer $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]
    } else {
      if {$track < $x1 || $track > $x2} continue
      odb::dbObstruction_create $block $layer [expr {$track - $half}] $y1 [expr {$track + $half}] $y2
    }
    incr count
  }
  utl::info FLW 901 "reserved $count tracks on $layer_name, every $every"
}

# cell area of the synthesized netlist, before the stock floorplan step's repairs
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set std_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
odb::dbDatabase_destroy $synth_db
lassign [master_size $::env(TAP_CELL_NAME)] tap_width tap_height
set tap_area [expr {$tap_width * $tap_height}]
set margin [expr {4 * $row_height}]

if {$::env(DESIGN_NAME) eq "gsb_slice"} {

  # The outline was fixed at RTL freeze; the utilization it gives is reported, not sized to.
  set die_width $::env(SLICE_DIE_WIDTH)
  set die_height $::env(SLICE_DIE_HEIGHT)
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  set rows [expr {round($core_height / $row_height)}]
  set taps [expr {$rows * (ceil($core_width / 50.0) + 3) * $tap_area}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(MAKE_TRACKS)
  utl::info FLW 902 [format "slice cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $std_area $macro_area $core_width $core_height \
    [expr {100.0 * ($std_area + $taps) / ($core_width * $core_height - $macro_area)}]]

  # Four columns of three SRAMs, one column for each bank, activation SRAM at the north end.
  # The pins of a column face its logic corridor; the two middle columns stand back to back.
  lassign [master_size fakeregfile_128x64] macro_width macro_height
  set core_x1 $margin
  set core_x2 [expr {$margin + $core_width}]
  set core_y2 [expr {$margin + $core_height}]
  set corridor [expr {($core_width - 4 * $macro_width) / 2}]
  if {$corridor < 12.0} {
    utl::error FLW 903 "floorplan: corridors of $corridor um are too narrow"
  }
  set column_x [list $core_x1 \
    [snap_down [expr {$core_x1 + $macro_width + $corridor}] $site_width] \
    0 \
    [snap_down [expr {$core_x2 - $macro_width}] $site_width]]
  lset column_x 2 [expr {[lindex $column_x 1] + $macro_width}]
  set column_orient {MY R0 MY R0}

  # 2.16 um keeps the SRAM pins on M4 tracks and the macro edges on the row grid
  set macro_grid [expr {8 * $row_height}]
  set top_y [snap_down [expr {$core_y2 - $macro_height}] $macro_grid]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [lindex $column_x $bank]
    set orient [lindex $column_orient $bank]
    set stack [list \
      [find_one_inst "*u_actbank${bank}*u_mem"] \
      [find_one_inst "*u_bank${bank}*u_ping*u_mem"] \
      [find_one_inst "*u_bank${bank}*u_pong*u_mem"]]
    set y $top_y
    foreach name $stack {
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      set lowest $y
      set y [snap_down [expr {$y - $macro_height}] $macro_grid]
    }
  }
  if {$lowest - $margin < 20.0} {
    utl::warn FLW 904 "floorplan: the south strip is only [expr {$lowest - $margin}] um tall"
  }

  # pins: updates, drain and offsets south, tile load north, scan east
  set die_mid [expr {$die_width / 2}]
  set clock_gap 2.0
  place_pin -pin_name clk -layer M5 -location [list $die_mid 0] -pin_size {0.024 0.384} \
    -force_to_die_boundary
  place_pin_group [port_names {rst_n upd_valid upd_beat* upd_half upd_grad* upd_rec*}] \
    south [expr {0.04 * $die_width}] [expr {$die_mid - $clock_gap}] M5
  place_pin_group [port_names {drain_rd drain_half drain_addr* drain_dvalid drain_data* offs_valid offs_data*}] \
    south [expr {$die_mid + $clock_gap}] [expr {0.96 * $die_width}] M5
  place_pin_group [port_names {act_valid act_addr* act_data*}] \
    north [expr {0.04 * $die_width}] [expr {0.96 * $die_width}] M5
  place_pin_group [concat {scan_en test_mode} [scan_pairs 0 $::env(SCAN_CHAINS)]] \
    east [expr {0.25 * $die_height}] [expr {0.75 * $die_height}] M4

  # every fifth M6 track belongs to the top
  set die [$block getDieArea]
  reserve_tracks M6 $::env(SLICE_RESERVED_M6_EVERY) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

} else {

  # The die was fixed at RTL freeze from the slice: four slices in a row with channels around them, 2:1.
  lassign [master_size gsb_slice] slice_width slice_height
  set die_width $::env(TOP_DIE_WIDTH)
  set die_height $::env(TOP_DIE_HEIGHT)
  set channel [expr {($die_width - 4 * $slice_width) / 5.0}]
  if {$channel < $::env(TOP_CHANNEL) - $site_width || $channel > 12.0} {
    utl::error FLW 906 [format "floorplan: channels of %.2f um do not fit a %.3f um slice" $channel $slice_width]
  }
  set channel $::env(TOP_CHANNEL)
  set band_height [expr {$die_height - $slice_height - 2 * $channel}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::env(MAKE_TRACKS)
  utl::info FLW 905 [format "top die %.2f x %.2f um, band %.2f um, top cells %.1f um2" \
    $die_width $die_height $band_height $std_area]

  # Slices go on a grid that keeps their M5 straps, M6 tracks and M7 track pattern
  # in step with the top's tracks.
  set slice_y [snap_down [expr {$die_height - $channel - $slice_height}] $::env(TOP_SLICE_GRID_Y)]
  for {set slice 0} {$slice < 4} {incr slice} {
    set x [snap_down [expr {$channel + $slice * ($slice_width + $channel)}] $::env(TOP_SLICE_GRID_X)]
    place_macro -macro_name [find_one_inst "u_slice${slice}"] -location [list $x $slice_y] \
      -orientation R0 -exact
  }

  # band SRAMs on the south edge: weight queue at the west end, offsets in the middle
  lassign [master_size fakeregfile_64x64] queue_width queue_height
  lassign [master_size fakeregfile_128x64] offset_width offset_height
  set band_y [snap_up $margin [expr {8 * $row_height}]]
  set queue_x [snap_down [expr {0.10 * $die_width}] $site_width]
  set offset_x [snap_down [expr {0.5 * $die_width - $offset_width - $channel / 2.0}] $site_width]
  set band_corridor 10.0
  set queue [find_insts "*u_wqueue*u_mem"]
  set offset [find_insts "*u_offset*u_mem"]
  place_macro -macro_name [lindex $queue 0] -location [list $queue_x $band_y] -orientation MY -exact
  place_macro -macro_name [lindex $queue 1] \
    -location [list [snap_down [expr {$queue_x + $queue_width + $band_corridor}] $site_width] $band_y] \
    -orientation R0 -exact
  place_macro -macro_name [lindex $offset 0] -location [list $offset_x $band_y] -orientation MY -exact
  place_macro -macro_name [lindex $offset 1] \
    -location [list [snap_down [expr {$offset_x + $offset_width + $band_corridor}] $site_width] $band_y] \
    -orientation R0 -exact

  # pins by edge
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width - 2.0}] $die_height] \
    -pin_size {0.024 0.384} -force_to_die_boundary
  place_pin_group [port_names {rst_n grid_* ograd_*}] west 2.0 [expr {$band_height + $channel}] M4
  place_pin_group [port_names {pclk presetn apb_*}] west [expr {$band_height + $channel + 2.0}] \
    [expr {$band_height + 2 * $channel + 0.5 * $slice_height}] M4
  # the top's own chains leave by the band, the slices' chains beside the slices
  place_pin_group [concat {scan_en test_mode} [scan_pairs 0 $::env(SCAN_CHAINS)]] east \
    2.0 [expr {$band_height - 2.0}] M4
  place_pin_group [scan_pairs $::env(SCAN_CHAINS) [expr {4 * $::env(SLICE_SCAN_CHAINS)}]] east \
    [expr {$band_height + $channel}] [expr {$die_height - $channel}] M4
  set middle [expr {$die_width / 2.0}]
  place_pin_group [port_names {offs_*}] south [expr {$middle - 0.45 * $channel}] \
    [expr {$middle + 0.45 * $channel}] M5
  place_pin_group [port_names {act_valid act_ready}] north $channel [expr {$channel + 1.0}] M5
  place_pin_group [port_names {drain_valid drain_ready drain_last}] south $channel \
    [expr {$channel + 1.0}] M5
  for {set slice 0} {$slice < 4} {incr slice} {
    set inst [$block findInst [find_one_inst "u_slice${slice}"]]
    set x1 [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set x2 [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set act {}
    set drain {}
    for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
      lappend act "act_data\[$bit\]"
      lappend drain "drain_data\[$bit\]"
    }
    place_pin_group $act north [expr {$x1 + 2.0}] [expr {$x2 - 2.0}] M5
    place_pin_group $drain south [expr {$x1 + 2.0}] [expr {$x2 - 2.0}] M5
  }

  # every fourth M7 track belongs to the chip's buses
  set die [$block getDieArea]
  reserve_tracks M7 $::env(TOP_RESERVED_M7_EVERY) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
