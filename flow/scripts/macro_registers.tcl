# READ REGISTERS AT THE SRAM PINS
# An SRAM gives its read data about 5.5 ns after the clock at the slow corner, so the register
# that takes it must stand at the pin. Global placement weighs that one wire no more than the
# register's other nets, so each register driven straight from an SRAM output is moved in front
# of its pin, into the first row past the keep-out, and legalization and repair start from there.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  set master [$macro getMaster]
  if {![$master isBlock] || ![string match RM_* [$master getName]]} {
    continue
  }
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  set gap ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set distance [expr {$pins_north ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set gap $distance
      set row_height [$row_box dy]
    }
  }
  if {$gap eq ""} {
    error "macro_registers: no row in front of the pins of [$macro getName]"
  }
  set front [expr {$gap + $row_height / 2}]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {$pins_north ? [$box yMax] + $front : [$box yMin] - $front}]
    # Timing-driven placement can leave a buffer between the pin and its register, and the
    # floorplan's repair a pair of inverters, which then move with it. Release 1.2 first left 6 of
    # the 28 stage-2 read registers south of the stack behind buffers, and release 1.6 one behind
    # an inverter pair, whose read path kept 0.264 ns.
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
        set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
        if {![$master isSequential] && !$buffer} {
          continue
        }
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
        if {$buffer} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        } else {
          incr moved
        }
      }
    }
  }
}
puts "macro_registers: $moved read registers moved to their SRAM pins"
