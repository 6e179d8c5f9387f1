# After the top's clock tree
#
# Every input has a minimum delay of 0 against the mean clock arrival, so
# each of the 800 request and pass-through input registers needs about five
# hold buffers at FF, more than repair_timing inserts by default (RSZ-0060).
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -max_buffer_percent 60 {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] common cts_post.tcl]
