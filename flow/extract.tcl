# Parasitics of a routed database

source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(EXTRACT_DB)
set prefix $::env(EXTRACT_PREFIX)

# Scale to the slow and the fast corner by 12%, as the sign-off extraction does with these rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${prefix}_slow.spef
set fast_scale [expr {0.88 / 1.12}]
adjust_rc -res_factor $fast_scale -cc_factor $fast_scale -gndc_factor $fast_scale
write_spef ${prefix}_fast.spef
puts "extract: wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
