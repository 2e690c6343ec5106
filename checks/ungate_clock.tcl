source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/clock_trace.tcl
read_def $::env(UNGATE_DEF)

# The first register-level gate that hangs directly below a unit gate is moved
# onto the clock port, so one gate more is below no unit gate.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_gate.u_icg [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne "" && [string match *u_clock_gate.u_icg [$source getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "no register-level gate hangs below a unit gate"
}
puts "$moved now takes clk"
write_def $::env(UNGATE_OUTPUT)
