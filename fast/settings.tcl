# Layout settings of the fast speed grade

# floorplan
# Keep release 1.4's die, so that the chip swaps the views alone.
set fixed_die {266.004 166.320}

# timing ECO
# The first round leaves setup a few ps short of its margin on the router's
# extraction, so a second round repairs from that extraction.
set eco_rounds 2

# capture-mode repair after the timing ECO
set capture_start eco
set capture_sdc constraints/qnt_capture.sdc
set capture_port_buffer BUFx4_ASAP7_75t_R
# Sign-off read capture hold at SS below FF at the scan_en port loads, so
# the stage repairs both corners to the ECO's own hold margin.
set capture_hold_margin 12
set capture_setup_margin 20

# spare groups
# the stage that the groups go into
set spares_start capture
# Every register lies within spare_reach um, Manhattan, of a group's tie
# cell, and every group within a square of spare_box um.
set spare_reach 30.0
set spare_box 5.0
# Open ground is the free area in bins of spare_bin um, counted over each
# bin and its neighbours, within spare_ground_radius bins of the target.
set spare_bin 2.0
set spare_ground_radius 3
# sites allowed between the two tie cells of a revision bit
set revision_pair_gap 2
