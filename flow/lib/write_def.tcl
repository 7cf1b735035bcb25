# ============================================================================
# write_def.tcl
# DEF of one stage database
# ============================================================================

source flow/lib/stage.tcl

set stage $::env(STAGE_DB)
read_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
