# After the top's clock tree
#
# Every input has a minimum delay of 0 against the mean clock arrival, so
# each of the 800 request and pass-through input registers needs about five
# hold buffers at FF, more than repair_timing inserts by default (RSZ-0060).
#
# The shared script keeps every output port net from repair. The scan outputs
# are joined to their chains after the ports are buffered, so their nets have
# no port buffer, and repair must stay free to buffer them: only nets that a
# buffer alone drives stay kept.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  set freed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || ![$net isDoNotTouch] } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] == 1 } {
      set driver [[[lindex $iterms 0] getInst] getMaster]
      if { [string match BUF* [$driver getName]] } {
        continue
      }
    }
    $net setDoNotTouch 0
    incr freed
  }
  utl::info FLW 941 "$freed output port nets without a port buffer left to repair"
  orfs_repair_timing_helper -max_buffer_percent 60 {*}$args
}

source [file join [file dirname [file dirname [file normalize [info script]]]] common cts_post.tcl]
