# ------------------------------------------------------------------
# extract.tcl   Parasitics of a routed database, in a session of its own
# ------------------------------------------------------------------

# Run by eco.tcl. Extraction reorders the wires that it reads, which the
# detailed router then rejects (DRT-1010 at the bank pins), so the ECO
# session only reads the SPEF files that this session writes.

read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Corner spread
# The rules hold nominal values only, so the slow corner's wires get 12%
# more capacitance and the fast corner's 12% less, as the sign-off
# corners take them. Each adjustment scales the extracted values.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_OUT)_slow.spef.new
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(EXTRACT_OUT)_fast.spef.new

foreach corner {slow fast} {
    file rename -force $::env(EXTRACT_OUT)_$corner.spef.new $::env(EXTRACT_OUT)_$corner.spef
}
