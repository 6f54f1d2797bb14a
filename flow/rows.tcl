# Rows cut around the macros

# Pieces narrower than 20 um, such as the one between lane 0's delay line and the notch,
# are dropped: no TopMetal1 stripe crosses them, so their rails would have no supply.
cut_rows -row_min_width 20
