# ------------------------------------------------------------------
# extract.tcl   Parasitics of a routed database, in a session of its own
# ------------------------------------------------------------------

# Run by eco.tcl. Extraction reorders the wires that it reads, which the
# detailed router then rejects (DRT-1010 at the bank pins), so the ECO
# session only reads the SPEF that this session writes.

read_db $::env(EXTRACT_IN)
define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT).new
file rename -force $::env(EXTRACT_OUT).new $::env(EXTRACT_OUT)
