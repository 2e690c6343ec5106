source [file dirname [info script]]/settings.tcl

set final_def $::env(FINAL_DEF)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $final_def

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so each takes the platform's figure (kilohms
# there, ohms here). The extraction reads it from the layer and not from set_layer_rc.
set technology [ord::get_db_tech]
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [$technology findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# EXTRACTION
# ASAP7 has one set of rules, so the slow and the fast corner share the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/rotuma_crf.spef
