# Clock pin slew

# Return the worst slew over the loads of a net, in the time unit of the libraries.
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Return the instances that drive clock nets: tree buffers, clock gates and the root.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match *clkbuf* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# Return the output net of an instance.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
