# LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set_thread_count $::env(THREADS)

# EXTRACTION
# The kit's rules with the cut resistances of the platform's technology LEF,
# written once at nominal. The corners scale its capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(OUT_SPEF)

