namespace eval clock_tree {}

proc clock_tree::master {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc clock_tree::is_buffer {iterm} {
  return [string match BUF* [master $iterm]]
}

proc clock_tree::is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$master getType] ne "BLOCK" && [$master isSequential]
                && ![string match ICG* [$master getName]]}]
}

proc clock_tree::loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc clock_tree::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# an inverter whose output clocks registers only, as cloned beside falling-edge registers
proc clock_tree::is_leaf_inverter {iterm} {
  if {![string match INV* [master $iterm]]} {
    return 0
  }
  set net [output [$iterm getInst]]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [loads $net] {
    if {![is_register $load]} {
      return 0
    }
  }
  return 1
}

# the tree builder's dummy loads (buffers and CKINVDC inverters) balance a leaf's load and drive
# nothing
proc clock_tree::is_dummy_load {iterm} {
  if {[is_register $iterm] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    return 0
  }
  set net [output [$iterm getInst]]
  return [expr {$net eq "NULL" || ![llength [loads $net]]}]
}

# register clock pins of a leaf net, also those behind its inverters; empty if it is no leaf
proc clock_tree::leaf_registers {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {[BI][UN][FV]*} [master $driver]]} {
    return {}
  }
  set registers {}
  foreach iterm [loads $net] {
    if {[is_register $iterm]} {
      lappend registers $iterm
    } elseif {[is_dummy_load $iterm]} {
      continue
    } elseif {[is_leaf_inverter $iterm]} {
      lappend registers {*}[loads [output [$iterm getInst]]]
    } else {
      return {}
    }
  }
  return $registers
}

# nets of a clock network, from its port through buffers, inverters and clock gates
proc clock_tree::nets {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found $net
    foreach iterm [loads $net] {
      if {[string match {[BI][UN][FV]*} [master $iterm]] || [string match ICG* [master $iterm]]} {
        set next [output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# drivers of the ungated leaf nets of a clock network: from the port through buffers and inverters
# only, a net with a register among its loads is a leaf. Registers are every sequential cell but
# the clock gates, so that the walk stops at a flop of any kind (run v8 walked on through the
# reset synchronizer's DFFASRHQNx1 flops, which are not scan flops, into the data logic). A load
# that is neither a register, a clock gate, a macro, a buffer nor an inverter stops the flow
# (seen on run v8's database with CKINVDC dummy loads not yet allowed: FLW-0982).
proc clock_tree::ungated_leaf_buffers {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set leaf 0
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[is_register $iterm]} {
        set leaf 1
      } elseif {[string match {[BI][UN][FV]*} [$master getName]] || [string match CKINV* [$master getName]]} {
        # CKINVDC cells are the tree builder's dummy loads, whose outputs drive nothing
        set next [output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
        utl::error FLW 982 "clock net [$net getName] of $port feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([$master getName]), which is neither a register, a clock gate, a macro, a buffer nor an inverter"
      }
    }
    set driver [$net getFirstOutput]
    if {$leaf && $driver ne "NULL"} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

proc clock_tree::median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# how far a point lies outside the pins' box grown by margin, in database units
proc clock_tree::outside {x y iterms margin} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin - $x, $x - [tcl::mathfunc::max {*}$xs] - $margin)}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin - $y, $y - [tcl::mathfunc::max {*}$ys] - $margin)}]
  return [expr {$dx + $dy}]
}

# a buffer between the port and the tree, in the core row beside the port
proc clock_tree::port_buffer {port master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set loads [$net getITerms]

  set buffer [odb::dbInst_create $block $master ${port}_port_buffer]
  set tree [odb::dbNet_create $block ${port}_port_buffered]
  $tree setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree

  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 990 [format "%s drives the %s tree from (%.2f, %.2f) um, %d loads" [$buffer getName] $port \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]
  return $buffer
}

# leaf buffers outside their registers' box go to the registers' median
proc clock_tree::place_leaf_buffers {port margin_um} {
  set margin [ord::microns_to_dbu $margin_um]
  set moved {}
  foreach net [nets $port] {
    set registers [leaf_registers $net]
    if {![llength $registers]} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [outside $x $y $registers $margin]
    if {$distance == 0} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set xs [lmap iterm $registers {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $registers {lindex [$iterm getAvgXY] 2}]
    $inst setLocation [expr {[median $xs] - [$master getWidth] / 2}] [expr {[median $ys] - [$master getHeight] / 2}]
    lappend moved $inst
    utl::info FLW 991 [format "leaf %s, %d registers: %s moved from %.1f um outside its registers" \
      [$net getName] [llength $registers] [$inst getName] [ord::dbu_to_microns $distance]]
  }
  return $moved
}

# leaf nets below a net, through its buffers
proc clock_tree::leaves_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads $net] {
      if {[is_buffer $iterm] && ![is_dummy_load $iterm]} {
        set next [output [$iterm getInst]]
        if {[llength [leaf_registers $next]]} {
          lappend found $next
        } else {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# registers on nets that also drive clock buffers go to the nearest leaf below
proc clock_tree::move_tap_registers {port} {
  set count 0
  foreach net [nets $port] {
    set registers {}
    set buffers 0
    foreach iterm [loads $net] {
      if {[is_register $iterm]} {
        lappend registers $iterm
      } elseif {[is_buffer $iterm] && ![is_dummy_load $iterm]} {
        incr buffers
      }
    }
    if {!$buffers || ![llength $registers]} {
      continue
    }
    set leaves [leaves_below $net]
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best {}
      foreach leaf $leaves {
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $leaf $distance]
        }
      }
      if {$best eq {}} {
        utl::error FLW 992 "[$net getName] drives buffers but has no leaf below it for [$iterm getName]"
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr count
      utl::info FLW 993 [format "%s moved from %s to leaf %s, %.1f um away" [$iterm getName] [$net getName] \
        [[lindex $best 0] getName] [ord::dbu_to_microns [lindex $best 1]]]
    }
  }
  return $count
}

# register clock pins below a net, through buffers and clock gates, leaving out those behind
# inverters (they take the other edge)
proc clock_tree::registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads $net] {
      if {[is_register $iterm]} {
        lappend found $iterm
      } elseif {[is_buffer $iterm] || [string match ICG* [master $iterm]]} {
        set next [output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc clock_tree::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [string map {\\ {}} [$iterm getName]]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# registers clocked from a port without a clock gate between
proc clock_tree::ungated_registers {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads $net] {
      if {[is_register $iterm]} {
        lappend found $iterm
      } elseif {[is_buffer $iterm]} {
        set next [output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc clock_tree::pin_arrival {iterm} {
  return [get_property [get_pins [string map {\\ {}} [$iterm getName]]] arrival_max_rise]
}

# clock gates and ungated registers below a net, through buffers only
proc clock_tree::gates_below {net} {
  set gates {}
  set registers 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [loads $net] {
      if {[is_register $iterm] || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        incr registers
      } elseif {[string match ICG* [master $iterm]]} {
        lappend gates [$iterm getInst]
      } elseif {[is_buffer $iterm]} {
        set next [output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return [list $gates $registers]
}

# The tree builder balances a clock gate's input against the registers, as if the gate were a
# register, and adds delay buffers in front of the gates to do so. Gates that clock small
# branches then come out late by the branches' own delay (release 1.2's map queue rows: 40 to
# 52 ps, run w1), more than one move of each gate can mend: moving twenty of them onto the net
# above loaded that net so much that they stayed late. A buffer that feeds only clock gates,
# all of them late by more than its driver's delay, is moved instead to the net above that
# driver, the highest first, so that its gates skip one stage and keep their own net.
proc clock_tree::raise_gate_buffers {port tolerance_ps rounds} {
  set raised 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival [ungated_registers $port]]
    set taken {}
    foreach net [nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer $driver]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL" || ![is_buffer $parent_driver]} {
        continue
      }
      set above [[[$parent_driver getInst] findITerm A] getNet]
      if {[$above getBTermCount]} {
        continue
      }
      lassign [gates_below $net] gates registers
      if {$registers || ![llength $gates]} {
        continue
      }
      set delay [expr {[pin_arrival $parent_driver] - [pin_arrival [[$parent_driver getInst] findITerm A]]}]
      set earliest {}
      foreach gate $gates {
        set below [registers_below [output $gate]]
        if {[llength $below]} {
          set offset [expr {[mean_arrival $below] - $target}]
          if {$earliest eq {} || $offset < $earliest} {
            set earliest $offset
          }
        }
      }
      if {$earliest ne {} && $earliest - $delay > -0.5 * $tolerance_ps} {
        lappend taken [list [$driver getInst] $net $parent $above $earliest $delay]
      }
    }

    # only the highest of nested candidates in a round
    set outputs [lmap entry $taken {lindex $entry 1}]
    set done 0
    foreach entry $taken {
      lassign $entry buffer output parent above earliest delay
      set nested 0
      set up $parent
      while {1} {
        if {[lsearch -exact $outputs $up] >= 0} {
          set nested 1
          break
        }
        set up_driver [$up getFirstOutput]
        if {$up_driver eq "NULL" || ![is_buffer $up_driver]} {
          break
        }
        set up [[[$up_driver getInst] findITerm A] getNet]
      }
      if {$nested} {
        continue
      }
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $above
      utl::info FLW 997 [format "%s moved above %s: %d gates at least %.1f ps late, %.1f ps stage skipped" \
        [$buffer getName] [[[$parent getFirstOutput] getInst] getName] [llength [lindex [gates_below $output] 0]] $earliest $delay]
      incr raised
      incr done
    }
    if {!$done} {
      break
    }
  }
  return $raised
}

# Each gated branch is brought to the mean arrival of the ungated registers. A late branch has
# its gate moved once to the net above its driver; an early one gets delay buffers in front of
# its gate while it stays early by more than half of one buffer's delay.
proc clock_tree::balance {port delay_master tolerance_ps raise rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set gates {}
  foreach net [nets $port] {
    foreach iterm [loads $net] {
      if {[string match ICG* [master $iterm]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  set ungated [ungated_registers $port]
  set state {}
  set last {}
  set step 0.0
  set delays 0
  set raised 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $ungated]
    set changes 0
    set gains {}
    foreach gate $gates {
      set registers [registers_below [output $gate]]
      if {![llength $registers]} {
        continue
      }
      set name [$gate getName]
      set offset [expr {[mean_arrival $registers] - $target}]
      if {[dict exists $last $name]} {
        lappend gains [expr {$offset - [dict get $last $name]}]
        dict unset last $name
      }
      set action [expr {[dict exists $state $name] ? [dict get $state $name] : "none"}]
      set clock [$gate findITerm CLK]
      set net [$clock getNet]
      set driver [$net getFirstOutput]
      if {$offset > $tolerance_ps && $raise && $action eq "none"} {
        if {$driver eq "NULL" || ![is_buffer $driver]} {
          continue
        }
        set above [[[$driver getInst] findITerm A] getNet]
        if {[$above getBTermCount]} {
          continue
        }
        $clock disconnect
        $clock connect $above
        dict set state $name raised
        incr raised
        incr changes
      } elseif {$offset < -$tolerance_ps && $action in {none delaying} && -$offset > 0.5 * $step} {
        set buffer [odb::dbInst_create $block $master clock_delay_$delays]
        set delayed [odb::dbNet_create $block clock_delay_net_$delays]
        incr delays
        $delayed setSigType CLOCK
        $clock disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $clock connect $delayed
        lassign [$clock getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set state $name delaying
        dict set last $name $offset
        incr changes
      }
    }
    if {[llength $gains]} {
      set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
    if {!$changes} {
      break
    }
  }
  estimate_parasitics -placement
  set target [mean_arrival $ungated]
  set worst 0.0
  foreach gate $gates {
    set registers [registers_below [output $gate]]
    if {[llength $registers]} {
      set worst [expr {max($worst, abs([mean_arrival $registers] - $target))}]
    }
  }
  utl::info FLW 994 [format "%d gated branches against the ungated mean %.1f ps: %d delay buffers of %.1f ps, %d gates moved up, worst branch %.1f ps off after %d rounds" \
    [llength $gates] $target $delays $step $raised $worst $round]
}


# The leaf drivers stay LVT (specification, Clock tree and Vt), and the tree above them lands their
# inputs over about 70 ps (run v14 at global route: 349.2 to 419.4 ps at the registers). In each
# pass, every leaf whose registers' mean lies more than the tolerance, and more than half of one
# delay buffer's measured delay, before the first pass's mean of every register of the network
# gets a delay buffer in front of its driver's input, placed on the driver. The delay buffer is a
# tree cell above the leaves, so the caller names an SLVT one; the caller also legalizes the
# cells. The new and edited nets are routed in an incremental global route and the parasitics
# estimated again with the caller's command before the next pass reads the arrivals: read
# straight after an edit, the nets around it had lost their parasitics (trial t7). Late leaves
# keep their drivers, and early ones keep their size: an LVT buffer stronger than BUFx12 has twice
# its input load, which slowed the net above a group of late leaves for all of them, and weaker
# LVT drivers left the early leaves early (runs/, run v14).
proc clock_tree::leaf_arrivals {port} {
  set leaves {}
  foreach net [nets $port] {
    set registers [leaf_registers $net]
    if {[llength $registers]} {
      lappend leaves [list $net [lmap iterm $registers {pin_arrival $iterm}]]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 955 "no leaf registers below $port"
  }
  return $leaves
}

proc clock_tree::leaf_offsets {leaves} {
  set all [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets {}
  foreach leaf $leaves {
    lassign $leaf net arrivals
    dict set offsets [$net getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  return [list $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $offsets]
}

# The balance at the tree stage reads placement estimates and takes no delay buffer back once it
# has placed one: in run v15 it ended with its worst branch 43.3 ps off, and nine gated branches
# whose gates it had delayed (the cache lookup gate and eight map queue rows) read 29 to 34 ps
# after the registers' mean at global route, and 365 to 373.5 ps at sign-off, the latest registers
# of the block, while the leaf trim can only delay the early ones. At global route, a gated branch
# whose registers' mean lies after the mean of every register of the network by more than the
# tolerance, and by more than half of the stage of the delay buffer in front of its gate, loses
# that buffer: the gate goes back onto the buffer's input net, in an incremental global route,
# and the parasitics are estimated again with the caller's command.
proc clock_tree::drop_gate_delays {port tolerance_ps estimate} {
  lassign [leaf_offsets [leaf_arrivals $port]] mean
  set taken {}
  foreach net [nets $port] {
    foreach iterm [loads $net] {
      if {![string match ICG* [master $iterm]]} {
        continue
      }
      set gate [$iterm getInst]
      set clock [$gate findITerm CLK]
      set driver [[$clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]
          || [llength [loads [$clock getNet]]] != 1} {
        continue
      }
      set registers [registers_below [output $gate]]
      if {![llength $registers]} {
        continue
      }
      set offset [expr {[mean_arrival $registers] - $mean}]
      set input [[$driver getInst] findITerm A]
      set stage [expr {[pin_arrival $clock] - [pin_arrival $input]}]
      if {$offset > max($tolerance_ps, 0.5 * $stage)} {
        lappend taken [list $gate $clock [$driver getInst] $input $offset $stage]
      }
    }
  }
  global_route -start_incremental
  foreach entry $taken {
    lassign $entry gate clock buffer input offset stage
    set parent [$input getNet]
    set between [$clock getNet]
    utl::info FLW 920 [format "%s: branch %.1f ps after the mean %.1f ps, its delay buffer %s (%.1f ps) removed" \
      [$gate getName] $offset $mean [$buffer getName] $stage]
    $clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $between
    $clock connect $parent
  }
  global_route -end_incremental
  utl::info FLW 923 "$port: [llength $taken] delay buffers in front of late clock gates removed"
  if {[llength $taken]} {
    uplevel #0 $estimate
  }
  return [llength $taken]
}

proc clock_tree::trim_leaves {port delay_master tolerance_ps passes estimate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  if {$master eq "NULL"} {
    utl::error FLW 956 "no $delay_master in the libraries"
  }
  set step 0.0
  set delayed {}
  set count 0
  set reference {}
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set leaves [leaf_arrivals $port]
    lassign [leaf_offsets $leaves] mean low high offsets
    if {$reference eq {}} {
      set reference $mean
    }
    dict for {name offset} $offsets {
      dict set offsets $name [expr {$offset + $mean - $reference}]
    }
    set spread [format "registers %.1f to %.1f ps, mean %.1f ps" $low $high $mean]
    if {[dict size $delayed]} {
      set gains [lmap {name before} $delayed {expr {[dict get $offsets $name] - $before}}]
      set step [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
    if {$pass == $passes} {
      utl::info FLW 957 "$port after $passes passes: $spread; $count delay buffers, [format %.1f $step] ps each"
      break
    }
    set bound [expr {max($tolerance_ps, 0.5 * $step)}]
    set delayed {}
    global_route -start_incremental
    foreach leaf $leaves {
      set net [lindex $leaf 0]
      set offset [dict get $offsets [$net getName]]
      if {$offset >= -$bound} {
        continue
      }
      set input [[[$net getFirstOutput] getInst] findITerm A]
      set parent [$input getNet]
      set buffer [odb::dbInst_create $block $master clock_trim_$count]
      set between [odb::dbNet_create $block clock_trim_net_$count]
      incr count
      $between setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $between
      $input connect $between
      lassign [[$input getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set delayed [$net getName] $offset
    }
    global_route -end_incremental
    utl::info FLW 957 "$port pass [expr {$pass + 1}]: $spread; [dict size $delayed] leaves over [format %.1f $bound] ps before the first pass's mean get a delay buffer"
    if {![dict size $delayed]} {
      set passes [expr {$pass + 1}]
      continue
    }
    uplevel #0 $estimate
  }
}

# clock cells of a network to another threshold flavour, which shares their footprint and pins;
# the drivers of leaf nets keep theirs
proc clock_tree::swap_vt {port flavour} {
  set db [ord::get_db]
  set swapped 0
  set leaves 0
  foreach net [nets $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[llength [leaf_registers $net]]} {
      incr leaves
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)\w+_ASAP7_75t_(L|R|SL)$} $name]} {
      continue
    }
    set master [$db findMaster [regsub {_(L|R|SL)$} $name _$flavour]]
    if {$master eq "NULL"} {
      utl::error FLW 995 "no $flavour flavour of $name"
    }
    if {[$master getName] ne $name} {
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 996 "$swapped cells of the $port tree swapped to ${flavour}VT, $leaves leaf drivers kept"
  return $swapped
}
