source flow/config.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)
set ::views_mode $::env(VIEWS_MODE)

# The port budgets name a register clock pin near the mean clock arrival, picked here at the slow
# corner on its own parasitics.
read_libraries
read_db $build_dir/final.odb
read_spef $views_dir/suleja_cas_slow.spef
set ::clock_tree_built 1
read_sdc constraints/suleja_cas_views.sdc
write_sdc $views_dir/suleja_cas_$::views_mode.sdc
