source flow/lib/util.tcl

set source $::env(HANDOFF_SOURCE)
set corner $::env(HANDOFF_CORNER)
set spef_file $::env(HANDOFF_SPEF)
read_db $source
if {[[ord::get_db_block] getName] ne $design_top} {
  error "$source holds [[ord::get_db_block] getName], not $design_top"
}

# The kit's extraction rules hold one process corner, so every corner's
# file is extracted with the same model and differs only in its name.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.tmp
if {[file size $spef_file.tmp] == 0} {
  error "no parasitics written for $design_top at $corner"
}
file rename -force $spef_file.tmp $spef_file
