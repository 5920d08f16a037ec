# The clock trunk nets of a level, as scripts/route_rules.py counts them: the nets below a clock
# port that drive buffers, inverters, clock gates or more than one slice, and no register, SRAM
# or other pin. A buffer with a floating output is a balancing load and drives nothing, and a
# buffer that drives one slice clock pin alone is a leaf of the top.

proc trunk_leaf_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return [expr {$name ne "gsb_slice"}]
  }
  if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    return 0
  }
  if {[$master isSequential]} {
    return 1
  }
  return [expr {![regexp {^(BUF|HB|INV|CKINV)} $name]}]
}

proc trunk_following_nets {iterm} {
  set nets {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

proc trunk_clock_ports {block} {
  expr {[$block getName] eq "gsb_slice" ? {clk} : {clk pclk}}
}

# the trunk layers of a level, lowest first
proc trunk_layers {block} {
  expr {[$block getName] eq "gsb_slice" ? {M5 M6} : {M6 M7}}
}

proc trunk_nets {block} {
  set nets {}
  foreach port [trunk_clock_ports $block] {
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[info exists seen([$net getId])]} continue
      set seen([$net getId]) 1
      set leaf 0
      set driven 0
      set slices 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[trunk_leaf_pin $iterm]} {
          set leaf 1
          continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          incr slices
          continue
        }
        set following [trunk_following_nets $iterm]
        if {[llength $following]} {
          set driven 1
          lappend frontier {*}$following
        }
      }
      if {!$leaf && ($driven || $slices > 1)} {
        lappend nets $net
      }
    }
  }
  return $nets
}
