# ============================================================================
# abstract.tcl : partition LEF for placement at the top
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(ABSTRACT_FROM)

file mkdir $block_dir/abstract
write_abstract_lef -bloat_occupied_layers $block_dir/abstract/$block_name.lef
