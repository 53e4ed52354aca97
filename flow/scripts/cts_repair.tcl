# SRAM CLOCK PINS
# The tree builder clocks the SRAMs about 0.15 ns ahead of the registers, which the partition's
# 0.35 ns skew budget cannot hold, and the plan takes no SRAM clock lead. One buffer in front of
# each SRAM's port clocks takes the lead out. The BIST clocks are tied off and stay so.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      lappend clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set name [regsub -all {[./]} [$inst getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $clock_pins] -load_pins_on_diff_nets \
    -buffer_name ${name}_clock_lag -net_name ${name}_clock
  puts "cts_repair: clock buffer in front of $clock_pins"
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The flow
# has dropped SDC_FILE by this step, so the file comes as TIMING_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] slow_rc.tcl]
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
}
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the slow and the fast corner together.
repair_timing_helper

detailed_placement
estimate_parasitics -placement
utl::info FLW 91 "Placement violations after the tree's repair [check_placement -verbose]."
report_wns
report_tns
report_worst_slack -min
