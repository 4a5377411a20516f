# Concurrent MBIST on every memory, timed from the start request to the last result.
[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
