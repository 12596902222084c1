# Scan chain stitching

# Stitch the scan flops of each clock into chains, ordered along rows of the placement.
# SCAN_CHAINS pairs a clock port with a chain number, one pair a chain. Falling-edge flops
# come first in every chain and rising-edge flops after them: a falling-edge flop behind a
# rising-edge one would take its new bit in the same cycle and lose one, and no lockup
# latch is needed in this order. A chain never ends on the first stage of a synchronizer.
#
# A chain whose scan_in port reaches a macro's scan input runs on through the macro's own
# chain, of SCAN_MACRO_CHAIN_LENGTH flops. Such a chain gets a segment of top flops between
# the port and the macro's pin, so that every chain of a clock ends up about as long as
# the others, and the flops left over fill the chains of top flops only.
set block [ord::get_db_block]

proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# gather flops by clock
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 911 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend flops $clock [list [expr {$edge eq "L" ? 0 : 1}] $band $key $inst $x $y]
}

# split each clock's flops over its chains
set chains_of {}
foreach {clock chain} $::env(SCAN_CHAINS) {
  dict lappend chains_of $clock $chain
}
dict for {clock members} $flops {
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 912 "[llength $members] flops on $clock have no chain"
  }
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "scan port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# link flops behind a net
proc scan_link {block previous members} {
  foreach member $members {
    set inst [lindex $member 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  return $previous
}

# find the macro scan input behind each scan_in port
proc scan_macro_input {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return ""
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        return $iterm
      }
      if {[string match BUF* [$master getName]]} {
        set next [[$iterm getInst] findITerm Y]
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set macro_lengths {}
if {[info exists ::env(SCAN_MACRO_CHAIN_LENGTH)]} {
  set macro_lengths $::env(SCAN_MACRO_CHAIN_LENGTH)
}

dict for {clock chains} $chains_of {
  if {![dict exists $flops $clock]} {
    utl::error FLW 914 "no scan flops on $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $clock]]]]
  set count [llength $ordered]

  # find the chains that run through a macro
  set macro_pins {}
  set lengths {}
  foreach chain $chains {
    set length 0
    set pin [scan_macro_input $block $chain]
    if {$pin ne ""} {
      set master [[[$pin getInst] getMaster] getName]
      if {![dict exists $macro_lengths $master]} {
        utl::error FLW 916 "chain $chain runs through $master, which has no length in SCAN_MACRO_CHAIN_LENGTH"
      }
      set length [dict get $macro_lengths $master]
      dict set macro_pins $chain $pin
    }
    lappend lengths $length
  }

  # Raise a common chain length until the top flops fill every chain up to it, then take
  # the surplus off the last chains, so that no chain is more than one flop longer than
  # another unless a macro's chain alone is longer.
  set level 0
  while 1 {
    set room 0
    foreach length $lengths {
      incr room [expr {max(0, $level - $length)}]
    }
    if {$room >= $count} {
      break
    }
    incr level
  }
  set quotas {}
  foreach length $lengths {
    lappend quotas [expr {max(0, $level - $length)}]
  }
  set surplus [expr {$room - $count}]
  for {set index [expr {[llength $chains] - 1}]} {$index >= 0 && $surplus > 0} {incr index -1} {
    if {[lindex $quotas $index] > 0} {
      lset quotas $index [expr {[lindex $quotas $index] - 1}]
      incr surplus -1
    }
  }
  set quota_of {}
  foreach chain $chains quota $quotas length $lengths {
    dict set quota_of $chain $quota
    if {$quota == 0 && $length == 0} {
      utl::error FLW 917 "chain $chain on $clock would hold no flop"
    }
  }

  # Give each macro the top flops nearest its scan inputs, nearest pairs first, so that
  # segment wires stay within the column in front of the macro's pin edge.
  set wanted {}
  set centre {}
  dict for {chain pin} $macro_pins {
    set inst [$pin getInst]
    dict incr wanted $inst [dict get $quota_of $chain]
    set box [$pin getBBox]
    dict lappend centre $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pairs {}
  dict for {inst points} $centre {
    set pin_x 0
    set pin_y 0
    foreach {x y} $points {
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / ([llength $points] / 2)}]
    set pin_y [expr {$pin_y / ([llength $points] / 2)}]
    dict set centre $inst [list $pin_x $pin_y]
    set index 0
    foreach member $ordered {
      lassign $member - - - - x y
      lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $index $inst]
      incr index
    }
  }
  set owner {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - index inst
    if {[dict exists $owner $index] || [dict get $wanted $inst] == 0} {
      continue
    }
    dict set owner $index $inst
    dict incr wanted $inst -1
  }
  set near {}
  set rest {}
  set index 0
  foreach member $ordered {
    if {[dict exists $owner $index]} {
      dict lappend near [dict get $owner $index] $member
    } else {
      lappend rest $member
    }
    incr index
  }

  # Cut each macro's share along the rows, one piece a chain, and run each piece towards
  # its pin. The segment goes in front of the macro's chain, since the partition's chains
  # start and end on rising-edge flops: falling-edge top flops can stand ahead of them,
  # while behind them only rising-edge flops could.
  set segments {}
  dict for {inst members} $near {
    set first 0
    dict for {chain pin} $macro_pins {
      if {[$pin getInst] ne $inst} {
        continue
      }
      set piece [lrange $members $first [expr {$first + [dict get $quota_of $chain] - 1}]]
      incr first [dict get $quota_of $chain]
      lassign [dict get $centre $inst] pin_x pin_y
      lassign [lindex $piece 0] - - - - head_x head_y
      lassign [lindex $piece end] - - - - tail_x tail_y
      if {abs($head_x - $pin_x) + abs($head_y - $pin_y) < abs($tail_x - $pin_x) + abs($tail_y - $pin_y)} {
        set piece [lreverse $piece]
      }
      dict set segments $chain [lsort -integer -index 0 $piece]
    }
  }

  set first 0
  foreach chain $chains {
    if {[dict exists $macro_pins $chain]} {
      set pin [dict get $macro_pins $chain]
      set members {}
      if {[dict exists $segments $chain]} {
        set members [dict get $segments $chain]
      }

      # link the segment from the port's net to the macro's scan input
      set previous [scan_link $block [$pin getNet] $members]
      $pin disconnect
      $pin connect $previous
      set macro_length [lindex $lengths [lsearch -exact $chains $chain]]
      puts "scan chain $chain on $clock: [llength $members] flops before [[$pin getInst] getName]\
        [[$pin getMTerm] getName], [expr {[llength $members] + $macro_length}] with its $macro_length"
      continue
    }

    set quota [dict get $quota_of $chain]
    set members [lrange $rest $first [expr {$first + $quota - 1}]]
    incr first $quota

    # keep a synchronizer's first stage off the chain's end
    set last [lindex $members end 3]
    if {[regexp {first_stage|sync.*s1} [$last getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # link the flops
    set previous [scan_link $block [scan_port_net $block "scan_in\[$chain\]"] $members]

    # drive scan_out from the chain's end through the port's buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 915 "scan port scan_out\[$chain\] not found"
    }
    set port_net [$port getNet]
    set buffer_input ""
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer_input [[$iterm getInst] findITerm A]
        }
      }
    }

    # Place a buffer at the port, since port buffering skips an output tied to a constant
    # and the chain's end flop must not drive the pin directly.
    if {$buffer_input eq ""} {
      if {$port_net ne "NULL"} {
        $port disconnect
        foreach iterm [$port_net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        if {[llength [$port_net getITerms]] == 0} {
          odb::dbNet_destroy $port_net
        }
      }
      set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
      $port connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_${chain}_buffer"]
      [$buffer findITerm Y] connect $port_net
      set pin_box [[lindex [$port getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      set buffer_input [$buffer findITerm A]
    }

    # remove the tie cell behind the buffer
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $buffer_input connect $previous
    puts "scan chain $chain on $clock: [llength $members] flops"
  }

  # report the balance
  set longest 0
  set total 0
  foreach quota $quotas length $lengths {
    set longest [expr {max($longest, $quota + $length)}]
    incr total [expr {$quota + $length}]
  }
  puts [format "scan chains on %s: %d, longest %d flops, mean %.1f" $clock [llength $chains] $longest \
    [expr {double($total) / [llength $chains]}]]
}
