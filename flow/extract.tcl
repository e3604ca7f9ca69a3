source [file dirname [info script]]/settings.tcl

# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF of each corner, with
# sign-off's factor on the nominal capacitance as in final.tcl.
set checkpoint [file normalize $::env(CHECKPOINT)]
set prefix [file normalize $::env(SPEF_PREFIX)]
set_thread_count $threads
read_db $checkpoint

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef ${prefix}_$corner.spef
}
