# ============================================================================
# router_commands.tcl
# Layout and timing commands with laypnr's own options
# ============================================================================

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------

proc global_placement_seeded {seed args} {
  global_placement {*}$args -random_seed $seed
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------

# The script runs in the caller's scope. Its changes to the design, wiring,
# parasitics and constraints are then taken back, and its variables stay.
proc run_and_undo {script} {
  begin_trial
  uplevel 1 $script
  end_trial -undo
}

# ----------------------------------------------------------------------------
# Extraction and linking
# ----------------------------------------------------------------------------

# Parasitics for the timer alone, without the coupling list of a SPEF
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}

# Flat sessions link from Liberty alone, without LEF. A cell with no timing
# view must then fail the link, not become an empty box that times nothing.
proc link_timing_netlist {top} {
  link_design -no_black_boxes $top
}

# ----------------------------------------------------------------------------
# Timing paths
# ----------------------------------------------------------------------------

# Pin and arrival (s) of every point of a path, from its start
proc path_points {path_end} {
  lmap point [$path_end points] {list [$point pin] [$point arrival]}
}

proc path_startpoint {path_end} {
  $path_end startpoint
}
