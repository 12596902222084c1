# Scan flop swap

# Replace every plain flop by its scan twin, keeping its name, place and nets. The
# flow's scan_replace does not work on ASAP7, and swapMaster refuses masters whose
# pins differ. Until the chains are stitched, SI follows D and SE takes scan_en.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 901 "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $master_name"
  }

  # record the flop
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # replace it
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "plain flop left: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 903 "$plain flops have no scan twin"
}
puts "scan swap: $swapped flops replaced"

# Read the constraints again, because their exceptions name the flops that were just
# replaced, and write_sdc would otherwise leave those exceptions without objects.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
