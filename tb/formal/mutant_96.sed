# Mutant 96: slice 1's notice entry 0 never takes entry 1 when the head notice leaves.
s/^module unit_launch_tracker$/module unit_launch_tracker_mutant/
s/else if (notice_take\[s\] && (i + 1 < NOTICE_DEPTH))$/else if (notice_take[s] \&\& (i + 1 < NOTICE_DEPTH) \&\& !((s == 1) \&\& (i == 0)))/
