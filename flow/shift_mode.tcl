# Scan shift mode beside the functional one, so that repairs see the hold checks of both

# The first mode named takes over the scenes of the corners and starts empty, so the
# functional constraints are read into it again.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(HRC_SDC)
read_sdc -mode shift $::env(HRC_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
