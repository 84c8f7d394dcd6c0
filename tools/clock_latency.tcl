# Clock latency from a clock's source to the sequential elements it reaches,
# the internal latency of macros (their Liberty clock-tree paths) included,
# as report_clock_latency -include_internal_latency gives it.
#
# clock_latency NAME ?SCENE? returns a dict {rise {MIN MAX} fall {MIN MAX}} in ps of
# the total latency of the rise -> rise and fall -> fall sections. Any other
# section, a line that is not understood or a missing total is an error, so
# that a change in the report's form cannot pass as a number.
proc clock_latency {clock {scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] {*}$scenes -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set latency {}
  set section ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^min\s+max$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      if {$name ne $clock} {
        error "clock latency: report of clock $name, not $clock"
      }
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        error "clock latency: $clock has a $from -> $to section, which the Liberty clock-tree arcs cannot hold"
      }
      set section $from
      continue
    }
    if {[regexp {^[-0-9.]+(\s+[-0-9.]+)?\s+(source latency|network latency|internal clock latency)(\s.*)?$} $line]} {
      continue
    }
    if {[regexp {^[-0-9.]+\s+skew$} $line]} {
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> min max]} {
      if {$section eq ""} {
        error "clock latency: total of $clock outside a section"
      }
      dict set latency $section [list $min $max]
      set section ""
      continue
    }
    error "clock latency: line not understood for $clock: $line"
  }
  foreach rf {rise fall} {
    if {![dict exists $latency $rf]} {
      error "clock latency: no $rf -> $rf total for $clock"
    }
  }
  return $latency
}

# The clock-tree arcs of a clock pin in a Liberty file's text: a dict
# {rise {MIN MAX} fall {MIN MAX}} of the cell_rise and cell_fall values of
# its min_clock_tree_path and max_clock_tree_path. A pin without both arcs,
# each with one rise and one fall value, is an error.
set clock_tree_template {(timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([-0-9.]+)("\);)}

# the text of pin PORT in the Liberty text, and where it starts and ends
proc liberty_pin {liberty port} {
  set start [string first "pin(\"$port\") \{" $liberty]
  if {$start < 0} {
    error "no pin $port in the Liberty file"
  }
  set end [string first "    pin(" $liberty [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $liberty]
  }
  return [list [string range $liberty $start [expr {$end - 1}]] $start $end]
}

proc liberty_clock_tree {liberty port} {
  set pin [lindex [liberty_pin $liberty $port] 0]
  set tree {}
  foreach {kind index} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set pattern [string map [list KIND $kind] $::clock_tree_template]
    if {![regexp $pattern $pin -> before rise middle fall after]} {
      error "pin $port has no $kind arc with one rise and one fall value"
    }
    dict lappend tree rise $rise
    dict lappend tree fall $fall
  }
  return $tree
}
