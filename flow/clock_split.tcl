# The tree builder clusters the sinks of a clock net only from 200 sinks up, so a gated branch of
# fewer registers spread over the core ends in leaf nets of up to 130 um (run r5: 108.7 ps of
# clock slew at TT on 16 registers of one array row, limit 60 ps). Such a leaf is split in two
# across its longer side, and the new half gets a copy of the leaf buffer on the same parent net,
# so that its registers stay at the same depth of the tree.
#
# Needs: parasitics estimated with the clock wire's RC. Before hold repair and legalization.

namespace eval clock_split {
  variable limit_ps [expr {[info exists ::env(LIMAY_CLOCK_SLEW_PS)] ? $::env(LIMAY_CLOCK_SLEW_PS) : 45}]
  variable trunk_limit_ps [expr {[info exists ::env(LIMAY_CLOCK_TRUNK_SLEW_PS)] ? $::env(LIMAY_CLOCK_TRUNK_SLEW_PS) : 90}]
  variable count 0
}

proc clock_split::sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_split::worst_slew {net} {
  set worst 0
  foreach iterm [sinks $net] {
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# leaf nets: driven by a clock buffer, loaded by registers and the inverters of falling-edge ones
proc clock_split::leaves {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set registers 1
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK" || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set registers 0
        break
      }
    }
    if {$registers} {
      lappend found $net
    }
  }
  return $found
}

# nets above the ungated leaves: reached from the port through buffers only, with at least four
# loads and no register among them
proc clock_split::trunks {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks [sinks $net]
    set registers 0
    foreach iterm $sinks {
      if {[clock_tree::is_register $iterm]} {
        set registers 1
      } elseif {[clock_tree::is_buffer $iterm]} {
        set next [clock_tree::output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    set driver [$net getFirstOutput]
    if {!$registers && [llength $sinks] >= 4 && $driver ne "NULL" && [clock_tree::is_buffer $driver]} {
      lappend found $net
    }
  }
  return $found
}

proc clock_split::centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc clock_split::split {net {beside 0}} {
  variable count
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set sinks [sinks $net]

  # halves across the longer side of the sinks' box
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set keyed [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] $axis]}]
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set kept [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set moved [lmap entry [lrange $keyed $half end] {lindex $entry 0}]

  while {[$block findInst clock_split_buffer_$count] ne "NULL" || [$block findNet clock_split_net_$count] ne "NULL"} {
    incr count
  }
  set clone [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$count]
  set clone_net [odb::dbNet_create $block clock_split_net_$count]
  incr count
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $parent
  [$clone findITerm Y] connect $clone_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }

  # each buffer at the centre of its loads, or the copy beside the driver
  if {$beside} {
    lassign [$driver getLocation] x y
  } else {
    lassign [centre $kept] x y
    $driver setLocation $x $y
    lassign [centre $moved] x y
  }
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone_net
}

proc clock_split::run {} {
  variable limit_ps
  variable count
  set rounds 0
  set before {}
  while {$rounds < 4} {
    set over {}
    foreach net [leaves] {
      set slew [worst_slew $net]
      if {$slew > $limit_ps} {
        lappend over [list $net $slew]
      }
    }
    if {$rounds == 0} {
      set before $over
    }
    if {![llength $over]} {
      break
    }
    foreach entry $over {
      split [lindex $entry 0]
    }
    estimate_parasitics -placement
    incr rounds
  }
  set worst [tcl::mathfunc::max 0 {*}[lmap net [leaves] {worst_slew $net}]]
  utl::info FLW 985 [format "%d leaf nets over %.0f ps of clock slew, %d buffers added in %d rounds, worst leaf now %.1f ps" \
    [llength $before] $limit_ps $count $rounds $worst]
  if {$worst > $limit_ps} {
    utl::warn FLW 986 [format "a clock leaf stays at %.1f ps, over the %.0f ps aimed at" $worst $limit_ps]
  }
}

# The leaf buffers are moved to their registers after the tree is built, which can spread the
# loads of the net above them, and below the clock gates the branches are balanced afterwards, but
# above the ungated leaves nothing corrects it. In run v11 one such net of 16 leaf buffers over
# 52 x 57 um read 120 ps of slew at SS in the placement estimate and 210 ps at global route, and
# its 150 registers arrived up to 50 ps after the mean. A net over twice the leaves' limit is split
# once, its copy of the driver placed beside the driver, so that the net above keeps its length and
# both halves stay at the same depth. Split like a leaf, with both drivers moved to their loads,
# the net above went from 32 to 77 ps (tried on run v11's tree).
proc clock_split::run_trunks {port} {
  variable trunk_limit_ps
  set over {}
  foreach net [trunks $port] {
    if {[worst_slew $net] > $trunk_limit_ps} {
      lappend over $net
    }
  }
  foreach net $over {
    split $net 1
  }
  if {[llength $over]} {
    estimate_parasitics -placement
  }
  set worst [tcl::mathfunc::max 0 {*}[lmap net [trunks $port] {worst_slew $net}]]
  utl::info FLW 917 [format "%d nets above the ungated %s leaves over %.0f ps of slew split in two, worst now %.1f ps" \
    [llength $over] $port $trunk_limit_ps $worst]
}

# The leaf buffers are moved to their registers after the tree is built, so a net right above the
# ungated leaves can keep its driver where the tree builder put it, far from the leaf buffers that
# it feeds, and then every branch carries the long wire. Global routing reads such a net at about
# twice the slew of the placement estimate, and a larger driver barely helps, since the wire's
# resistance dominates (runs/, run v13). A driver that stands over LIMAY_CLOCK_CENTRE_UM (default
# 25) um from the median of its loads is moved to that median, so that the long wire is one branch
# of the net above, which has few loads. Only nets whose loads are all last-stage clock buffers
# (leaf drivers, SRAM clock buffers) are moved, so that the tree above keeps its shape; the nets
# above are then checked by run_trunks.
namespace eval clock_split {
  variable centre_um [expr {[info exists ::env(LIMAY_CLOCK_CENTRE_UM)] ? $::env(LIMAY_CLOCK_CENTRE_UM) : 25}]
}

proc clock_split::last_stage {iterm} {
  if {![clock_tree::is_buffer $iterm]} {
    return 0
  }
  set net [clock_tree::output [$iterm getInst]]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [clock_tree::loads $net] {
    if {([clock_tree::is_buffer $load] && ![clock_tree::is_dummy_load $load]) || [string match ICG* [clock_tree::master $load]]} {
      return 0
    }
  }
  return 1
}

proc clock_split::centre_trunks {port} {
  variable centre_um
  set limit [ord::microns_to_dbu $centre_um]
  set moved 0
  set checked 0
  foreach net [lreverse [trunks $port]] {
    set loads {}
    set last 1
    foreach iterm [sinks $net] {
      if {[clock_tree::is_dummy_load $iterm]} {
        continue
      }
      if {![last_stage $iterm]} {
        set last 0
        break
      }
      lappend loads $iterm
    }
    if {!$last || ![llength $loads]} {
      continue
    }
    incr checked
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set median_x [clock_tree::median [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]]
    set median_y [clock_tree::median [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]]
    set distance [expr {abs($median_x - $x) + abs($median_y - $y)}]
    if {$distance <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    $inst setLocation [expr {$median_x - [$master getWidth] / 2}] [expr {$median_y - [$master getHeight] / 2}]
    incr moved
    utl::info FLW 918 [format "%s, %d loads: driver %s moved %.1f um to the median of its loads" \
      [$net getName] [llength $loads] [$inst getName] [ord::dbu_to_microns $distance]]
  }
  if {$moved} {
    estimate_parasitics -placement
  }
  utl::info FLW 919 [format "%d of %d nets above the ungated %s leaves had their driver over %.0f um from their loads' median" \
    $moved $checked $port $centre_um]
  return $moved
}
