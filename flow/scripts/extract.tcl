# Parasitics of a routed database at every corner, in a session of its own
# The extractor reorders the database's wires, which the detailed router then refuses, so it
# never runs in a session that goes on to route.

source flow/ptc/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
    source $file
}

set database $::env(EXTRACT_DB)
set stem $::env(EXTRACT_STEM)
read_db $database

# The technology LEF gives no cut resistance, so the kit's values per cut are set first.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach corner $corners {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef ${stem}_$corner.spef
}
