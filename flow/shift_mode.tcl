# scan shift timed beside func at both corners, so that hold is repaired and reported in both modes
# Port budgets count from the tree's mean arrival, so both sets of constraints are read again here.
set ::clock_tree_built 1
read_sdc -mode func $::env(SRA_SDC_FILE)

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SRA_SHIFT_SDC_FILE)
set_mode func
