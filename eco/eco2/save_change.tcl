source [file join [file dirname [info script]] read_change.tcl]
write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
