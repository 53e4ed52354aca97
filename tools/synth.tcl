# ARGUMENTS
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set option($key) $value
}
foreach key {design sdc out threads} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set blackboxes [expr {[info exists option(blackbox)] ? $option(blackbox) : ""}]
set extra_libs [expr {[info exists option(libs)] ? $option(libs) : ""}]
set extra_lefs [expr {[info exists option(lefs)] ? $option(lefs) : ""}]

# DESIGN DESCRIPTION
# The design JSON is read with regexp because this interpreter has no JSON package.
set channel [open $option(design)]
set json [read $channel]
close $channel
proc json_list {json key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $json -> body]} {
        error "synth.tcl: no list \"$key\" in the design JSON"
    }
    set items {}
    foreach {whole item} [regexp -all -inline {"([^"]*)"} $body] {
        lappend items $item
    }
    return $items
}
regexp {"top"\s*:\s*"([^"]+)"} $json -> top
set rtl_files [json_list $json files]
set macros [json_list $json macros]

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set_thread_count $option(threads)
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    if {[lsearch -exact $blackboxes $macro] >= 0} {
        continue
    }
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}
foreach lib $extra_libs {
    read_liberty $lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[lsearch -exact $blackboxes $macro] >= 0} {
        continue
    }
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and are not merged, so that the sign-off RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
link_design

# KIT CELLS IN THE RTL
# Clock muxes and clock gates stay exactly as instantiated, also where a gate is always enabled.
set clock_cells [get_cells -hierarchical -filter {ref_name == sg13g2_mux2_2 || ref_name == sg13g2_slgcp_1}]
puts "synth.tcl: [llength $clock_cells] clock mux and clock gate cells held as instantiated"
if {[llength $clock_cells] > 0} {
    set_dont_touch $clock_cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# BUILD
# The inner stages guide the equivalence checker.
file mkdir $option(out)/stages
synthesize -stages $option(out)/stages
report_results

# RESULTS
file mkdir $option(out)
write_netlist $option(out)/$top.v

# CELL AND AREA REPORT
# Buffers and tie cells are counted apart because placement rebuilds the buffers and shares the ties.
array set count {}
array set area {}
set totals [dict create cells 0 macros 0 buffers 0 ties 0 logic 0 macro_area 0.0 stdcell_area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    if {![info exists count($master)]} {
        set count($master) 0
        set area($master) 0.0
    }
    incr count($master)
    set area($master) [expr {$area($master) + $cell_area}]
    dict incr totals cells
    if {[get_property $cell is_macro] || [lsearch -exact $blackboxes $master] >= 0} {
        dict incr totals macros
        dict set totals macro_area [expr {[dict get $totals macro_area] + $cell_area}]
        continue
    }
    dict set totals stdcell_area [expr {[dict get $totals stdcell_area] + $cell_area}]
    if {[get_property $cell is_buffer]} {
        dict incr totals buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr totals ties
    } else {
        dict incr totals logic
    }
}
set report [open $option(out)/cells.txt w]
puts $report [format "%-40s %8s %14s" cell count area_um2]
foreach master [lsort [array names count]] {
    puts $report [format "%-40s %8d %14.1f" $master $count($master) $area($master)]
}
puts $report ""
puts $report [format "%-40s %8d" "all cells" [dict get $totals cells]]
puts $report [format "%-40s %8d" "macros and hardened blocks" [dict get $totals macros]]
puts $report [format "%-40s %8d" "buffers" [dict get $totals buffers]]
puts $report [format "%-40s %8d" "tie cells" [dict get $totals ties]]
puts $report [format "%-40s %8d" "cells without buffers and ties" [expr {[dict get $totals cells] - [dict get $totals buffers] - [dict get $totals ties]}]]
puts $report [format "%-40s %14.1f" "standard-cell area um2" [dict get $totals stdcell_area]]
puts $report [format "%-40s %14.1f" "macro area um2" [dict get $totals macro_area]]
close $report
