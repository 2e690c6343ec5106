source [file dirname [info script]]/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
set_thread_count $::env(LAYOUT_THREADS)

# The make include may name a hook of the tool's own for each stage.
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

foreach flavour $threshold_flavours {
  foreach liberty [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty $liberty
  }
}
# The macros have a typical view only, which stands in for the slow corner.
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# DESIGN
proc read_stage {database} {
  read_db $database
  read_sdc $::env(LAYOUT_SDC)
  source $::platform_dir/setRC.tcl
}

proc read_netlist {} {
  read_verilog $::env(LAYOUT_NETLIST)
  link_design rotuma_crf
  read_sdc $::env(LAYOUT_SDC)
  source $::platform_dir/setRC.tcl
}

# Repairs stay on RVT and LVT, so SLVT comes only from synthesis and the clock cells.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* *_ASAP7_75t_SL}
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# ROUTED EXTRACTION
# A routed stage's DEF is extracted in OpenROAD as sign-off extracts it (flow/extract.tcl), and the
# timer reads the result. save_stage must have written the DEF first.
set flow_dir [file dirname [info script]]
proc extract_routed {name} {
  set ::env(EXTRACT_DEF) $::layout_dir/$name.def
  set ::env(EXTRACT_SPEF) $::layout_dir/$name.spef
  set log $::layout_dir/${name}_extract.log
  if {[catch {exec {*}$::env(EXTRACT_RUN) $::flow_dir/extract.tcl > $log 2>@1} message]} {
    puts [exec tail -20 $log]
    error "extraction of $name failed: $message"
  }
  read_spef $::layout_dir/$name.spef
}

# CHECKS
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "constraints leave paths unchecked"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros [macro_instances]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
}

proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts "[llength $faults] supply pins unconnected, first: [lrange $faults 0 9]"
    error "unconnected supply pins"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
