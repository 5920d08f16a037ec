# Single-cut via stacks join the M8 straps to every M5 strap below them: the slices'
# supply pins and the band's own straps. Each stack stands on the free M7 track nearest
# its M5 strap's center, and its M6 landing on a track that the slices
# leave to the top, so neither landing takes a track of the slice or of the chip.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m8 [$tech findLayer M8]
set vias [list [$tech findVia VIA56] [$tech findVia VIA67] [$tech findVia VIA78]]
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m6_first [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_first}]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_first [lindex $m7_tracks 0]
set m7_pitch [expr {[lindex $m7_tracks 1] - $m7_first}]
# a stack keeps its landings 60 nm inside both straps, and its cut 12 nm inside the M5 strap
set inset 60
set cut_half 12
set every $::env(SLICE_RESERVED_M6_EVERY)
set m7_every $::env(TOP_RESERVED_M7_EVERY)
set per_crossing $::env(TOP_STACKS_PER_CROSSING)

proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# pdngen ends each M8 strap at the last M9 strap of its net, short of the core's edges,
# where the east slice's last VSS pin and the outer channels' straps lie
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap [supply_boxes $net $m8] {
    lassign $strap hx1 hy1 hx2 hy2
    if {$hx1 > [$core xMin]} { odb::dbSBox_create $swire $m8 [$core xMin] $hy1 $hx1 $hy2 STRIPE }
    if {$hx2 < [$core xMax]} { odb::dbSBox_create $swire $m8 $hx2 $hy1 [$core xMax] $hy2 STRIPE }
  }
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gsb_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set placed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals [supply_boxes $net $m5]
  foreach slice $slices {
    lassign $slice name sx1 sy1 sx2 sy2
    # slices stand upright (R0), so pin shapes only shift by the origin
    set inst [$block findInst $name]
    lassign [$inst getLocation] ox oy
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m5} continue
          lappend verticals [list [expr {$ox + [$geometry xMin]}] [expr {$oy + [$geometry yMin]}] \
            [expr {$ox + [$geometry xMax]}] [expr {$oy + [$geometry yMax]}]]
        }
      }
    }
  }

  # each M8 strap and its ends as one
  set straps [dict create]
  foreach box [supply_boxes $net $m8] {
    lassign $box hx1 hy1 hx2 hy2
    if {[dict exists $straps "$hy1 $hy2"]} {
      lassign [dict get $straps "$hy1 $hy2"] low high
      set hx1 [expr {min($hx1, $low)}]
      set hx2 [expr {max($hx2, $high)}]
    }
    dict set straps "$hy1 $hy2" [list $hx1 $hx2]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  dict for {span extent} $straps {
    lassign $span hy1 hy2
    lassign $extent hx1 hx2
    foreach vertical $verticals {
      lassign $vertical vx1 vy1 vx2 vy2
      if {$vx2 <= $hx1 || $vx1 >= $hx2 || $vy2 <= $hy1 || $vy1 >= $hy2} continue

      # the band's and the slices' straps are centered on a free track
      set center [expr {($vx1 + $vx2) / 2}]
      set nearest [expr {int(round(double($center - $m7_first) / $m7_pitch))}]
      set x ""
      foreach index [list $nearest [expr {$nearest + 1}] [expr {$nearest - 1}]] {
        set candidate [expr {$m7_first + $index * $m7_pitch}]
        if {$index % $m7_every == 0} continue
        if {$candidate - $cut_half < $vx1 || $candidate + $cut_half > $vx2} continue
        set x $candidate
        break
      }
      if {$x eq ""} {
        utl::error FLW 946 "pdn: no free M7 track over the M5 strap at [expr {$center / 1000.0}] um"
      }

      set over_slice 0
      foreach slice $slices {
        lassign $slice name sx1 sy1 sx2 sy2
        if {$x > $sx1 && $x < $sx2 && $vy1 >= $sy1 && $vy2 <= $sy2} {
          set over_slice 1
          set origin $sy1
        }
      }
      # over a slice only its reserved M6 tracks are free, elsewhere any track is
      set count 0
      set low [expr {max($hy1, $vy1) + $inset}]
      set high [expr {min($hy2, $vy2) - $inset}]
      for {set y [expr {$m6_first + $m6_pitch * int(ceil(double($low - $m6_first) / $m6_pitch))}]} \
          {$y <= $high && $count < $per_crossing} {incr y $m6_pitch} {
        if {$over_slice && (($y - $origin - $m6_first) / $m6_pitch) % $every != 0} continue
        foreach via $vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr count
        incr placed
        incr y [expr {2 * $every * $m6_pitch}]
      }
    }
  }
}
utl::info FLW 945 "pdn: $placed via stacks from M8 to M5"
