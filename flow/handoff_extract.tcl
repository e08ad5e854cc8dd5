# Parasitics of a routed database for the hand-off views

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/$::env(HANDOFF_STAGE).odb
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_DIR)/$top.spef
