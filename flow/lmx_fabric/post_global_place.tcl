# Block global placement hook

# Let repair work on the memory-side data nets again
unset_dont_touch [get_nets {mem_rsp_data[*] mem_rsp_parity[*]}]

# Join the top's own scan flops to the tiles' chains
source flow/lmx_fabric/scan_stitch.tcl
