# SLICE TIMING MODEL
# The clock tree delay inside a slice at one corner is the middle of its model's
# least (min_clock_tree_path) and greatest (max_clock_tree_path) delay, each at the
# slew that reaches the clock pin on its side.
proc model_table {file type} {
  global model_tables
  if {[info exists model_tables($file,$type)]} { return $model_tables($file,$type) }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} { error "$file: no clk pin" }
  set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;[^\}]*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}}]
  if {![regexp -start [lindex $found 0] $pattern $text -> template group]} {
    error "$file: no $type on clk"
  }
  regexp {values\s*\(\s*"([^"]*)"} $group -> values
  if {![regexp {index_1\s*\(\s*"([^"]*)"} $group -> index]} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
      error "$file: no index of $template"
    }
  }
  set model_tables($file,$type) [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  return $model_tables($file,$type)
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} { incr at }
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

proc model_insertion {file slews} {
  lassign $slews early late
  set least [table_value [model_table $file min_clock_tree_path] $early]
  set greatest [table_value [model_table $file max_clock_tree_path] $late]
  return [expr {($least + $greatest) / 2.0}]
}

# Early and late rising slew at a pin or port.
proc rise_slews {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner $pin }
  if {![regexp {\^ (\S+):(\S+)} $text -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising slew at [get_full_name $pin] in $corner"
  }
  list $early $late
}
