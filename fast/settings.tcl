# Layout settings of the fast speed grade

# floorplan
# Keep release 1.4's die, so that the chip swaps the views alone.
set fixed_die {266.004 166.320}
