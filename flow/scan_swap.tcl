set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE ROOT
# The flops' scan enables hang on a net of their own below a root buffer that
# the placer must keep. Repairs leave a port under case analysis unbuffered,
# but they do build a tree below the root.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_flops [odb::dbNet_create $block scan_en_flops]
set root [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_en_root]
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $scan_enable_flops
$root setDoNotTouch 1

# SWAP
# The scan input is tied to the flop's own output until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge size suffix]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  if {[string match $reset_sync_pattern $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF$edge${size}_$suffix] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable_flops
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of every gate that it infers low. Each such
# gate moves to the scan enable net, or its flops would not shift, and a tie
# cell left without a load goes.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable_flops
  incr gates_moved
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "clock gates moved to the scan enable: $gates_moved"

if {$kept != $reset_sync_flops} {
  error "expected $reset_sync_flops reset synchroniser flops, found $kept"
}
puts "scan flops: $swapped, reset synchroniser flops kept: $kept"
