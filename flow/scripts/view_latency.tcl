# The timing view of a partition holds the latency of its inner tree as a table over the slew at
# its clock pin. Returns the min or max bound at the given slew.
proc view_latency {file pin_name kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "view_latency: no pin $pin_name in $file"
  }
  set group [string range $text $start [string first "pin(\"" $text [expr {$start + 1}]]]
  if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" \
    $group -> template values]} {
    error "view_latency: no $kind clock tree path on $pin_name in $file"
  }
  if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
    error "view_latency: no table $template in $file"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
