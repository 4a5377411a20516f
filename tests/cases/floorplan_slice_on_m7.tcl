# expect: FAIL routing_layers
# Slice signals allowed up to M7, one layer above the slice's limit.
set settings(export_slice,signal_layers) M2-M7
