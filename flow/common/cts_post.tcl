# After the clock tree: balancing, macros onto the tree, port budgets, repair

source [file join [file dirname [info script]] clock_balance.tcl]

# Port budgets against the built tree
# The committed SDC sets its port delays from the mean clock arrival once
# the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(ACL_SDC_FILE)
estimate_parasitics -placement

repair_clock_nets
estimate_parasitics -placement
report_clock_skew

# Output port buffers
# Setup repair takes an output port's buffer out where the port has slack to
# spare, which leaves the port on a flop's own output. The nets between those
# buffers and the ports are kept as they are, and the buffers can still be
# resized. A port that a cell other than a buffer drives (a scan output,
# joined to its chain after the ports were buffered) stays free for repair
# to buffer, and input buffers stay free, since hold repair buffers behind
# them.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set driver [[[lindex $iterms 0] getInst] getMaster]
  if { ![string match BUF* [$driver getName]] } {
    continue
  }
  $net setDoNotTouch 1
  incr port_nets
}
utl::info FLW 936 "$port_nets output port buffers kept through repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
