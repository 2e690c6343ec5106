set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port through the SI pins to its scan_out port. Placement may have put buffers
# or pairs of inverters on the scan wires, so both are passed through, and those left without
# loads go at the end.
proc scan_loads {net {inverted 0}} {
  global scan_path_buffers
  set found {}
  foreach port [$net getBTerms] {
    if {!$inverted && [string match scan_out* [$port getName]]} {
      lappend found end
    }
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} {
      if {!$inverted} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend scan_path_buffers $inst
      lappend found {*}[scan_loads [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
    }
  }
  return $found
}

set scan_path_buffers {}
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set chain {}
  set net [$port getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "chain $index: [llength $next] scan loads after [llength $chain] flops"
    }
    set inst [lindex $next 0]
    if {$inst eq "end"} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $chain
}

# LEAF ARRIVALS
# A flop's leaf is the net on its clock pin, driven by a leaf buffer or a register gate. The
# arrival is taken at the slow corner on one clock pin of the leaf.
proc leaf_arrival {inst} {
  with_output_to_variable text { report_arrival -scene slow -digits 2 [get_pins [$inst getName]/CLK] }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return [list $clock [expr {($early + $late) / 2}]]
}

foreach chain $chains {
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists arrival($leaf)]} {
      lassign [leaf_arrival $inst] clock_of($leaf) arrival($leaf)
    }
    set leaf_of($inst) $leaf
  }
}

# ORDER
# Leaves follow from late to early arrival, so that each flop's scan input is clocked no later
# than the flop that drives it. Among leaves within the window of the latest one left, the
# nearest is taken, to keep the wires between leaves short. Inside a leaf each step goes to the
# nearest flop. The last flop keeps its place, as it is never a synchroniser's first stage.
set reorder_window 8   ;# ps at SS, about the spread the hold margin absorbs

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {from candidates} {
  set best ""
  set best_distance inf
  foreach inst $candidates {
    set d [distance $from $inst]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc order_chain {chain window} {
  global arrival leaf_of
  set last [lindex $chain end]
  set members [dict create]
  foreach inst [lrange $chain 0 end-1] {
    dict lappend members $leaf_of($inst) $inst
  }
  set ordered {}
  set here [lindex $chain 0]
  while {[dict size $members]} {
    set latest -inf
    dict for {leaf flops} $members {
      set latest [expr {max($latest, $arrival($leaf))}]
    }
    set candidates {}
    dict for {leaf flops} $members {
      if {$arrival($leaf) >= $latest - $window} {
        lappend candidates {*}$flops
      }
    }
    set here [nearest $here $candidates]
    set leaf $leaf_of($here)
    set flops [dict get $members $leaf]
    dict unset members $leaf
    while {[llength $flops]} {
      lappend ordered $here
      set flops [lsearch -all -inline -not -exact $flops $here]
      if {[llength $flops]} {
        set here [nearest $here $flops]
      }
    }
  }
  lappend ordered $last
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc chain_figures {chain} {
  global arrival leaf_of
  set steps 0
  set later 0
  set length 0
  for {set k 1} {$k < [llength $chain]} {incr k} {
    set from [lindex $chain [expr {$k - 1}]]
    set to [lindex $chain $k]
    if {$leaf_of($from) ne $leaf_of($to)} {
      incr steps
      if {$arrival($leaf_of($to)) > $arrival($leaf_of($from))} {
        incr later
      }
    }
    incr length [distance $from $to]
  }
  return [list $steps $later $length]
}

# RESTITCH
set chain_file [open $layout_dir/scan_chains_cts.txt w]
set index 0
foreach chain $chains {
  set ordered [order_chain $chain $reorder_window]
  lassign [chain_figures $chain] steps_before later_before length_before
  lassign [chain_figures $ordered] steps_after later_after length_after

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  set clock $clock_of($leaf_of([lindex $ordered 0]))
  puts $chain_file "chain $index clock $clock length [llength $ordered] from scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $ordered {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "scan chain %d: %d flops, leaf steps %d to %d, steps to a later leaf %d to %d, wire %.0f to %.0f um" \
    $index [llength $ordered] $steps_before $steps_after $later_before $later_after \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
  incr index
}
close $chain_file

# UNUSED SCAN BUFFERS
set removed 0
foreach inst [lreverse $scan_path_buffers] {
  if {[info exists gone($inst)]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  set gone($inst) 1
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "scan buffers left without loads and removed: $removed"
