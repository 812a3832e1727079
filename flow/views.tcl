# ----------------------------------------------------------------------------
# views.tcl : hand-off timing view, abstract and constraints
# ----------------------------------------------------------------------------

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold misses at the chip level.
set flow_corners [list $::env(VIEW_CORNER)]
set timing_view 1
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
open_stage 6_final.odb
set_propagated_clock [all_clocks]

set views $build/views
file mkdir $views
read_spef $build/6_final.spef
write_timing_model -library_name ifu_$::env(VIEW_CORNER) $views/ifu_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/ifu.lef
  write_sdc $views/ifu_$::env(SIGNOFF_MODE).sdc
}
