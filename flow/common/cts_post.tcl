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

# Port buffers
# Setup repair takes a port buffer out where the port has slack to spare,
# which leaves the port on a flop's own output and its slew unbudgeted.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
utl::info FLW 931 "$port_buffers port buffers kept through repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
