# READ REGISTERS AT THE SRAM PINS
# An SRAM gives its read data about 5.5 ns after the clock at the slow corner, so the register
# that takes it must stand at the pin. Global placement weighs that one wire no more than the
# register's other nets, so each register driven straight from an SRAM output is moved in front
# of its pin, just past the keep-out, and legalization and repair start from there.
set block [ord::get_db_block]
set front 12.0                          ;# from the pin edge to the register's centre, in um
set moved 0
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock] || ![string match RM_* [$master getName]]} {
    continue
  }
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$pins_north ? [$box yMax] + [ord::microns_to_dbu $front] : [$box yMin] - [ord::microns_to_dbu $front]}]
    # Timing-driven placement can leave a buffer between the pin and its register, which then
    # moves with it; release 1.2 first left 6 of the 28 stage-2 read registers south of the stack
    # that way.
    set queue [list [$iterm getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {![$load isInputSignal] || [$master isBlock]} {
          continue
        }
        set buffer [string match sg13g2_buf_* [$master getName]]
        if {![$master isSequential] && !$buffer} {
          continue
        }
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        if {$buffer} {
          lappend queue [[$cell findITerm X] getNet]
        } else {
          incr moved
        }
      }
    }
  }
}
puts "macro_registers: $moved read registers moved to their SRAM pins"
