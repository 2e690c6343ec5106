# ROUTED EXTRACTION
# The routed stages and the hand-off time on parasitics from OpenROAD's own extractor, run on the
# DEF that a stage has just saved: the platform's rules file, the via resistances of the platform's
# layer RC, one process corner, and one SPEF for every corner, which is how sign-off extracts a
# layout. The layout tool's own extractor reads the same layout with more capacitance and less
# resistance (clock tree record, section Release 1.3).
source [file dirname [info script]]/settings.tcl
set_thread_count $::env(EXTRACT_THREADS)

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so each takes the platform's figure (kilohms
# there, ohms here). The extraction reads it from the layer and not from set_layer_rc.
set technology [ord::get_db_tech]
set rc_file [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [$technology findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts < 8} {
  error "the platform's layer RC gave $cuts via resistances, not V1 to V8"
}

# EXTRACTION
# ASAP7 has one set of rules, so the slow and the fast corner share the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
