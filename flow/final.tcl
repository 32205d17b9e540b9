source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_eco.odb

# FINAL VIEWS
# The routed database and DEF go to sign-off as they are; stream_gds.py then merges the cells' and SRAMs' layouts.
save_stage 6_final
