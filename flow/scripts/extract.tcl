# ============================================================================
# extract.tcl
# Parasitics of a routed database, for the ECO stage
# ============================================================================

# The extraction runs in a session of its own, since extract_parasitics
# drops the router's patches from the database in memory. The database and
# the SPEF are named by DATABASE and SPEF.

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $::env(DATABASE)

# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

set size [file size $::env(SPEF)]
if {$size == 0} {
  fail "extraction wrote an empty SPEF"
}
puts "extract: [file tail $::env(SPEF)], $size bytes"
