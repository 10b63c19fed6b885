# Extraction of a routed DEF for timing, in the open extractor

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance
# The kit gives each cut layer's resistance only in its setRC.tcl, in the Liberty unit
# (kOhm), and the technology LEF has none. Without it every via reads 0 ohm.
set handle [open $::env(KIT_RC)]
set cuts 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  error "extract_wires: no via resistance in $::env(KIT_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
