source flow/common.tcl
read_stage $::env(EXTRACT_STAGE)

# EXTRACTION
# A session of its own writes the routed wires' parasitics for the ECO that follows. Extraction drops the
# router's patches from the wires in memory, so a session that extracts must neither write the database nor
# route: the ECO reads this SPEF into a fresh session of the routed database instead.
# The technology LEF gives the cuts no resistance, so they take the platform's estimates (setRC.tcl).
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
