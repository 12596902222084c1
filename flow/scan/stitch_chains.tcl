# Scan chain stitching

# Stitch the scan flops of each clock into chains, ordered along rows of the placement.
# SCAN_CHAINS pairs a clock port with a chain number, one pair a chain. Falling-edge flops
# come first in every chain and rising-edge flops after them: a falling-edge flop behind a
# rising-edge one would take its new bit in the same cycle and lose one, and no lockup
# latch is needed in this order. A chain never ends on the first stage of a synchronizer.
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
  dict lappend flops $clock [list [expr {$edge eq "L" ? 0 : 1}] $band $key $inst]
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

dict for {clock chains} $chains_of {
  if {![dict exists $flops $clock]} {
    utl::error FLW 914 "no scan flops on $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $clock]]]]
  set count [llength $ordered]
  set per_chain [expr {int(ceil(double($count) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    set members [lrange $ordered $first [expr {$first + $per_chain - 1}]]
    incr first $per_chain

    # keep a synchronizer's first stage off the chain's end
    set last [lindex $members end 3]
    if {[regexp {first_stage|sync.*s1} [$last getName]] && [llength $members] > 1} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # link the flops
    set previous [scan_port_net $block "scan_in\[$chain\]"]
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
}
