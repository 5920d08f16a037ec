# Run by scripts/top_ir.py, which sets the IR_* variables. The prepare stage writes a
# database with load cells of a new library, which the timer only knows once the database
# is read again, so the solve stage runs in a new session.
set nets $::env(IR_NETS)
set out $::env(IR_OUT)

proc read_table {path} {
  set table {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lappend table [split $line \t]
  }
  close $stream
  return $table
}

proc to_top {transform x1 y1 x2 y2} {
  lassign [$transform getOffset] dx dy
  set xs {}
  set ys {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$transform getOrient] {
      R0 { set point [list $x $y] }
      R90 { set point [list [expr {-$y}] $x] }
      R180 { set point [list [expr {-$x}] [expr {-$y}]] }
      R270 { set point [list $y [expr {-$x}]] }
      MY { set point [list [expr {-$x}] $y] }
      MX { set point [list $x [expr {-$y}]] }
      MXR90 { set point [list $y $x] }
      MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
    }
    lappend xs [expr {[lindex $point 0] + $dx}]
    lappend ys [expr {[lindex $point 1] + $dy}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc load_master {lib layer width sig_type} {
  set name "ir_load_[$layer getName]_${width}_$sig_type"
  set master [$lib findMaster $name]
  if {$master ne "NULL"} { return $master }
  set master [odb::dbMaster_create $lib $name]
  $master setWidth $width
  $master setHeight $width
  $master setType CORE
  set mterm [odb::dbMTerm_create $master SUPPLY INOUT $sig_type]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin $layer 0 0 $width $width
  $master setFrozen
  return $master
}

if {$::env(IR_STAGE) eq "prepare"} {
  set db [ord::get_db]
  read_db $::env(IR_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]

  set block_watts [dict create]
  foreach row [read_table $::env(IR_POWERS)] {
    lassign $row name watts
    dict set block_watts $name $watts
  }

  # hardened blocks
  # The solver puts an instance's current on the center of each of its pin shapes, which
  # for a block with pin straps across its whole height is far from where the current
  # enters. Each pin shape becomes a plain wire, and the block's power is shared equally
  # by load cells placed on the via stacks that land on those wires.
  set lib [odb::dbLib_create $db ir_loads $tech]
  set loads [open $out/loads.tsv w]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(IR_BLOCKS) [[$inst getMaster] getName]] < 0} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![dict exists $block_watts $inst_name]} { error "no power for block $inst_name" }
    set watts [dict get $block_watts $inst_name]
    set transform [$inst getTransform]
    foreach net_name $nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "no net $net_name" }
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate getNet] eq $net} { set iterm $candidate }
      }
      if {$iterm eq ""} { error "$inst_name has no pin on $net_name" }

      set top_level 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set level [[$geometry getTechLayer] getRoutingLevel]
          if {$level > $top_level} {
            set top_level $level
            set pin_layer [$geometry getTechLayer]
          }
        }
      }
      set pins {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $pin_layer} continue
          lappend pins [to_top $transform [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }

      # via stacks whose lowest metal is the pin layer
      set landings {}
      set fed {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} continue
          set via [$sbox getTechVia]
          if {$via eq "NULL"} { set via [$sbox getBlockVia] }
          if {[$via getBottomLayer] ne $pin_layer} continue
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          set index 0
          foreach pin $pins {
            lassign $pin x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
              lappend landings [list $x $y [expr {$x2 - $x1}]]
              lappend fed $index
              break
            }
            incr index
          }
        }
      }
      if {[llength $landings] == 0} { error "no via stack lands on a pin of $inst_name $net_name" }

      set wire [odb::dbSWire_create $net ROUTED]
      set index 0
      foreach pin $pins {
        if {[lsearch -exact $fed $index] < 0} {
          lassign $pin x1 y1 x2 y2
          puts [format "UNFED %s %s %s %.3f %.3f %.3f %.3f" $inst_name $net_name [$pin_layer getName] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] \
            [expr {double($y2) / $dbu}]]
        } else {
          odb::dbSBox_create $wire $pin_layer {*}$pin STRIPE
        }
        incr index
      }
      $iterm disconnect

      set share [expr {$watts / [llength $landings]}]
      set count 0
      foreach landing $landings {
        lassign $landing x y width
        set load [load_master $lib $pin_layer $width [$net getSigType]]
        set name "ir_spread_${inst_name}_${net_name}_$count"
        set cell [odb::dbInst_create $block $load $name]
        $cell setLocation [expr {$x - $width / 2}] [expr {$y - $width / 2}]
        $cell setPlacementStatus FIRM
        [$cell findITerm SUPPLY] connect $net
        puts $loads "$name\t$share"
        incr count
      }
      puts [format "SPREAD %s %s %d pins %d stacks %.6g W" $inst_name $net_name [llength $pins] \
        $count $watts]
    }
  }
  close $loads

  # bump sources
  # The top's own pins become wires, so that the solver feeds each net at its bumps alone.
  set sources [dict create]
  foreach row [read_table $::env(IR_SOURCES)] {
    lassign $row net_name layer x y
    dict lappend sources $net_name [list $layer $x $y]
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {![dict exists $sources $net_name]} { error "no sources for $net_name" }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    set wires [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        dict lappend wires [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
    set bpin [odb::dbBPin_create $port]
    foreach source [dict get $sources $net_name] {
      lassign $source layer_name x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      # a source covers a square of the width of the strap under it
      set width 0
      if {[dict exists $wires $layer_name]} {
        foreach box [dict get $wires $layer_name] {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set width [expr {min($x2 - $x1, $y2 - $y1)}]
          }
        }
      }
      if {$width == 0} { error "source $net_name $source lies on no $layer_name wire" }
      set half [expr {$width / 2}]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
    }
    $bpin setPlacementStatus FIRM
    puts "SOURCES $net_name [llength [dict get $sources $net_name]]"
  }

  write_db $out/prepared.odb
  puts "TOP_IR PREPARED"

} else {
  read_db $out/prepared.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # sign-off's sheet and cut resistances for ASAP7, in ohms per square and per cut
  set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
  }
  dict for {name value} $ohms {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name in the technology" }
    $layer setResistance $value
  }

  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {[$net getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net $net_name -voltage $::env(IR_SUPPLY)
    } else {
      set_pdnsim_net_voltage -net $net_name -voltage 0
    }
  }

  # instance powers, the blocks' own left out since their loads carry them
  set powers [dict create]
  foreach path [list $::env(IR_POWERS) $out/loads.tsv] {
    foreach row [read_table $path] {
      lassign $row name watts
      dict set powers $name $watts
    }
  }
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
      if {[lsearch -exact $::env(IR_BLOCKS) [[$inst getMaster] getName]] < 0} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
        incr matched
      }
      dict unset powers $name
    }
  }
  if {[dict size $powers] > 0} {
    error "[dict size $powers] powers name no instance, first [lindex [dict keys $powers] 0]"
  }
  puts "POWERS $matched instances"

  foreach net_name $nets {
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
      -enable_em -em_outfile $out/$net_name.current.csv
  }
  puts "TOP_IR FINISHED"
}
