# Mutant 99: the live flag of slice 2's first notice entry reads 0 in the lane head's notice hold.
s/^module unit_crossbar$/module unit_crossbar_mutant/
s/if (notice_live\[s\]\[i\] && (notice_wave/if (notice_live[s][i] \&\& !((s == 2) \&\& (i == 0)) \&\& (notice_wave/
