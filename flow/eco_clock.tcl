# Clock slew repair for the timing ECO, on the routed database with its extracted parasitics.
#
# Run r6's sign-off read 80.8 ps of clock slew at TT (limit 60 ps) at 11 registers of one leaf,
# and 63.4 ps at one register, from two faults of the tree that routing made worse:
# - A gated branch of few registers gets an H-tree whose leaf buffers sit at the tree's taps, not
#   at their registers: the leaf of the cache's line 29 tag gate was driven from 25 um east of
#   11 of its 12 registers.
# - A cluster of one register is hung on the tap net itself, which then clocks a register. The
#   global router keeps only nets that clock no register on the clock layers (M5 and up), so such
#   a net, 108 um long and feeding ten leaf buffers and two SRAM buffers, was routed on M2 and M3.
# The global router routes every leaf net on M2 to M4 for the same reason, so their resistance
# rises with their length.
#
# The limit, LIMAY_ECO_CLOCK_SLEW_PS, is 62 ps at SS with the coupled parasitics: the sign-off's
# 60 ps is at TT, where run r6 read 0.86 to 0.97 of the SS slew at the worst pins.
#
# Repairs, for each net that drives a register clock pin over the limit at either corner:
# - a leaf net (only registers on it): its buffer moves to the median of its registers, and
#   the longer wire goes to the net above it, which clocks no register and stays on M5 and up;
# - a net that also feeds clock buffers: each register over the limit moves to the output of
#   the nearest of those buffers, one level down, where its neighbours are clocked.
# Both change the arrival at the registers below the net. The nets edited here get placement
# estimates in place of their extracted parasitics (eco_clock::estimate), so that the repairs
# after it time the new arrivals; the sign-off then times them as routed.
namespace eval eco_clock {
  variable limit_ps [expr {[info exists ::env(LIMAY_ECO_CLOCK_SLEW_PS)] ? $::env(LIMAY_ECO_CLOCK_SLEW_PS) : 62}]
  # instances moved here, which legalization must be free to move, and the nets edited
  variable moved {}
  variable edited {}
}

# register clock pins over the limit, by net
proc eco_clock::over_limit {} {
  variable limit_ps
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 981 "no connected pin [get_full_name $pin] in the database"
      }
      dict lappend found [[$iterm getNet] getName] [list $iterm $slew]
    }
  }
  return $found
}

# the timer's name of a database object: the database escapes the brackets of names
proc eco_clock::sta_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc eco_clock::median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc eco_clock::run {} {
  variable moved
  variable edited
  variable limit_ps
  set block [ord::get_db_block]
  set over [over_limit]
  utl::info FLW 983 "[dict size $over] clock nets drive register clock pins over $limit_ps ps"
  set edits 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      } else {
        lappend registers $iterm
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
    if {![llength $buffers]} {
      # a leaf: its buffer goes to the median of its registers
      set driver [[$net getFirstOutput] getInst]
      set xs {}
      set ys {}
      foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set master [$driver getMaster]
      lassign [$driver getLocation] old_x old_y
      set x [expr {[median $xs] - [$master getWidth] / 2}]
      set y [expr {[median $ys] - [$master getHeight] / 2}]
      $driver setLocation $x $y
      lappend moved $driver
      incr edits
      lappend edited $net [[$driver findITerm A] getNet]
      utl::info FLW 984 [format "leaf %s, %d registers, %.1f ps: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, before legalization" \
        $name [llength $registers] $worst [$driver getName] [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
      # registers on a net that feeds clock buffers: each goes one level down, to the nearest
      lappend edited $net
      foreach pin $pins {
        lassign $pin iterm slew
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach buffer $buffers {
          lassign [$buffer getAvgXY] found bx by
          set distance [expr {abs($bx - $x) + abs($by - $y)}]
          if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $buffer $distance]
          }
        }
        set target {}
        foreach output [[[lindex $best 0] getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set target [$output getNet]
          }
        }
        $iterm disconnect
        $iterm connect $target
        lappend edited $target
        incr edits
        utl::info FLW 985 [format "net %s: %s (%.1f ps) moved to %s, %.1f um away" $name [$iterm getName] $slew \
          [$target getName] [ord::dbu_to_microns [lindex $best 1]]]
      }
    }
  }
  return $edits
}

# Placement estimates for the edited nets, in place of their extracted parasitics, which no
# longer fit them; then the worst register clock slew on each. Call after estimate_parasitics
# and the extracted parasitics have been read again.
proc eco_clock::estimate {} {
  variable edited
  # by name: the handles carry memory addresses, whose order changes from run to run
  set block [ord::get_db_block]
  set nets [lmap name [lsort -unique [lmap net $edited {$net getName}]] {$block findNet $name}]
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [sta_name $net]]
  }
  foreach net $nets {
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [sta_name $iterm]] slew_max])}]
      }
    }
    utl::info FLW 986 [format "%s estimated as placed: worst load slew %.1f ps" [$net getName] $worst]
  }
}
