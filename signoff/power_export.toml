# Full-rate export: the bench's workload run, from reset to the end of its measured stretch.
[power]
workload = "test=workload"
