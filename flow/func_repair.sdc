source $::env(SDC_FILE)

# REPAIR ONLY
# The link lanes are matched by construction (equal DDR flops, equal delay
# lines, the same output mux) and judged at sign-off one corner at a time.
# With both corners loaded, the forwarded clock takes the slow corner's
# latency against fast data, so repair would chase misses of 5 to 6 ns that
# do not exist. This file is read by the repair stages only.
set_false_path -to [get_ports {out_data* out_frame}]
