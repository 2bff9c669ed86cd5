# Run as: ENDPOINTS_DB=ODB [ENDPOINTS_SPEF=SPEF] ENDPOINTS_OUT=TXT openroad scripts/setup_endpoints.tcl
# Writes the worst setup endpoints (scripts/endpoints.tcl). Without a SPEF the wires are placement estimates.
source flow/common.tcl
read_db $::env(ENDPOINTS_DB)
apply_settings
if {[info exists ::env(ENDPOINTS_SPEF)]} {
    read_spef -corner slow $::env(ENDPOINTS_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func

source scripts/endpoints.tcl
write_setup_endpoints $::env(ENDPOINTS_OUT)
