# DEF of a saved stage, for the pictures that another tool draws
source flow/common/lib.tcl

read_libraries
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
