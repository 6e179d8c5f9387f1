# After the top's clock tree
#
# The top's trunks run on M6 and M7. Estimated on M5, as in the partition,
# its registers' latencies came out 51 ps over the routed ones on average,
# and 23 ps on M6 (top-route-1), and the partitions are hung on the tree by
# those latencies.
set_wire_rc -clock -layer M6

# Every input has a minimum delay of 0 against the mean clock arrival, so
# each of the 800 request and pass-through input registers needs about five
# hold buffers at FF, more than repair_timing inserts by default (RSZ-0060).
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -max_buffer_percent 60 {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] common cts_post.tcl]
