# ============================================================================
# extract_spef.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# EXTRACT_ODB=routed.odb EXTRACT_SPEF=out.spef openroad -exit extract_spef.tcl
# OpenRCX reorders the wires it extracts, and the detailed router then reads
# some of them as non-orthogonal (DRT-1010), so a session that routes again
# must not extract itself.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
