# Port tile: views of the ECO's database, by release 1.0's own view script
#
# The release script reads its database from the folder that the tile's
# settings name, so it runs here with that folder turned to the ECO's.
set script_file [open flow/port_tile/views.tcl]
set script [read $script_file]
close $script_file
set settings "source flow/port_tile/setup.tcl\n"
if {[string first $settings $script] < 0} {
  error "the release's view script no longer reads the tile's settings"
}
set script [string map [list $settings "${settings}set build_dir $::env(ECO_DIR)\n"] $script]
eval $script
