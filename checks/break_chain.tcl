lassign $argv netlist_file chain_file chain output_file

proc verilog_name {name} {
  set plain [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain]} {
    return "$plain "
  }
  return "\\$plain "
}

# CHAIN MEMBERS
set flops {}
set inside 0
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set inside [expr {$index == $chain}]
  } elseif {$inside} {
    lappend flops [string trim $line]
  }
}
close $handle
if {[llength $flops] < 3} {
  error "chain $chain has [llength $flops] flops"
}
set middle [expr {[llength $flops] / 2}]

# SCAN INPUTS
set handle [open $netlist_file]
set text [read $handle]
close $handle

proc scan_input {text name} {
  set start [string first [verilog_name $name] $text]
  if {$start < 0} {
    error "$name is not in the netlist"
  }
  set end [string first ";" $text $start]
  if {![regexp -indices {\.SI\(([^)]*)\)} [string range $text $start $end] -> net]} {
    error "$name has no scan input"
  }
  lassign $net first last
  return [list [expr {$start + $first}] [expr {$start + $last}]]
}

# REWIRE
# The middle flop takes the scan input of the flop ahead of it, so that flop
# drops out of the chain.
lassign [scan_input $text [lindex $flops $middle]] first last
lassign [scan_input $text [lindex $flops [expr {$middle - 1}]]] ahead_first ahead_last
set ahead_net [string range $text $ahead_first $ahead_last]
puts "chain $chain: [lindex $flops $middle] now takes $ahead_net in place of [string range $text $first $last]"
set text [string replace $text $first $last $ahead_net]

set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
