source [file join [file dirname [info script]] settings.tcl]

# RULES
# The kit has one rule set, correlated at its nominal corner, so the maximum,
# minimum and typical parasitics all come from it, as in sign-off. Their
# spread is left to the chip's derates.
set rules [dict create \
  max $platform_dir/rcx_patterns.rules \
  min $platform_dir/rcx_patterns.rules \
  typ $platform_dir/rcx_patterns.rules]

read_db $::env(IN)
extract_parasitics -ext_model_file [dict get $rules $::env(RC_CORNER)]
write_spef $::env(OUT)
