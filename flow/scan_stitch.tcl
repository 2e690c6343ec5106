set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  global clock_roots
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[llength $inputs] == 2} {
      set net [lindex $inputs 1]
    } else {
      set root ""
      break
    }
  }
  foreach net $seen {
    set clock_roots($net) $root
  }
  return $root
}

set flops {clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk apb_clk}} {
    error "[$inst getName] is clocked from '$root', not from clk or apb_clk"
  }
  dict lappend flops $root $inst
  set domain($inst) $root
}

# SYNCHRONISER FIRST STAGES
# Never the last flop of a chain: found by name, and by a data input that
# comes straight from a flop of the other clock.
proc first_stage {inst} {
  global domain sync_first_pattern
  if {[string match $sync_first_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[info exists domain($source)]} {
      return [expr {$domain($source) ne $domain($inst)}]
    }
    # Buffers that placement put on the wire are passed through.
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# ORDER BY LOCATION
# Flops are taken band by band, west to east and back, and the run is cut
# into chains of equal length.
set band [expr {round($scan_band * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc cut {flops count} {
  set chains {}
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

set chains {}
foreach {clock count} [list clk $core_chain_count apb_clk $apb_chain_count] {
  foreach chain [cut [serpentine [dict get $flops $clock] $band] $count] {
    if {![llength $chain]} {
      error "a $clock chain came out empty"
    }
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap >= 0 && [first_stage [lindex $chain $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "a $clock chain holds synchroniser first stages only"
    }
    set last [lindex $chain $swap]
    lset chain $swap [lindex $chain $end]
    lset chain $end $last
    lappend chains $clock $chain
  }
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $layout_dir/scan_chains.txt w]
set index 0
foreach {clock chain} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low: its driver goes, and a buffer from the last flop
  # takes its place.
  set out [port_net "scan_out\[$index\]"]
  foreach iterm [$out getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {!$loads} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $index clock $clock length [llength $chain] from scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $chain {
    puts $chain_file "  [$inst getName]"
  }
  incr index
}
close $chain_file

# Tie cells left without loads by the removed scan_out drivers go too.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

set summary {}
foreach {clock chain} $chains {
  lappend summary "$clock:[llength $chain]"
}
puts "scan chains: $summary"
