# Hand-off constraints against the project's

# Read a slack report into a dict: worst {setup hold} and port NAME {setup hold}
proc read_report {file} {
  if {![file readable $file]} {
    error "missing report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set report {}
  set number 0
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {[regexp {^worst \S+ \S+ (\S+) (\S+)$} $line -> setup hold]} {
      set key worst
    } elseif {[regexp {^port (\S+) (\S+) (\S+)$} $line -> name setup hold]} {
      set key [list port $name]
    } else {
      error "$file:$number: unreadable line: $line"
    }
    foreach value [list $setup $hold] {
      if {![string is double -strict $value] && $value ni {INF -INF}} {
        error "$file:$number: unreadable slack $value"
      }
    }
    if {[dict exists $report {*}$key]} {
      error "$file:$number: $key twice"
    }
    dict set report {*}$key [list $setup $hold]
  }
  if {![dict exists $report worst]} {
    error "$file has no worst slack"
  }
  if {![dict exists $report port] || ![dict size [dict get $report port]]} {
    error "$file has no port"
  }
  return $report
}

# Difference of two slacks in ps, or "" where only one of them is timed
proc difference {project handoff} {
  if {$project in {INF -INF} || $handoff in {INF -INF}} {
    return [expr {$project eq $handoff ? 0.0 : ""}]
  }
  return [expr {$handoff - $project}]
}

if {[llength $argv] < 4 || ([llength $argv] - 1) % 3} {
  puts "usage: tclsh handoff_compare.tcl LIMIT_PS LABEL PROJECT_REPORT HANDOFF_REPORT ..."
  exit 1
}
set limit [lindex $argv 0]
set failures 0
puts [format "%-22s %21s %21s %6s %9s  %s" comparison "worst setup (ps)" "worst hold (ps)" ports "port (ps)" "largest at"]
foreach {label project_file handoff_file} [lrange $argv 1 end] {
  if {[catch {list [read_report $project_file] [read_report $handoff_file]} reports]} {
    puts "UNREADABLE: $label: $reports"
    incr failures
    continue
  }
  lassign $reports project handoff
  set misses {}

  # Compare the worst slacks
  set worst {}
  foreach check {setup hold} project_slack [dict get $project worst] handoff_slack [dict get $handoff worst] {
    set delta [difference $project_slack $handoff_slack]
    if {$delta eq "" || abs($delta) > $limit} {
      lappend misses "worst $check: project $project_slack, hand-off $handoff_slack"
    }
    lappend worst [format "%9.3f / %9.3f" $project_slack $handoff_slack]
  }

  # Compare every port on both sides
  set largest 0.0
  set largest_at -
  set ports [lsort -unique [concat [dict keys [dict get $project port]] [dict keys [dict get $handoff port]]]]
  foreach port $ports {
    foreach side {project handoff} name {project hand-off} {
      if {![dict exists [set $side] port $port]} {
        lappend misses "$port: missing from the $name report"
      }
    }
    if {![dict exists $project port $port] || ![dict exists $handoff port $port]} continue
    foreach check {setup hold} project_slack [dict get $project port $port] handoff_slack [dict get $handoff port $port] {
      set delta [difference $project_slack $handoff_slack]
      if {$delta eq "" || abs($delta) > $limit} {
        lappend misses "$port $check: project $project_slack, hand-off $handoff_slack"
        continue
      }
      if {abs($delta) > abs($largest)} {
        set largest $delta
        set largest_at "$port $check"
      }
    }
  }

  puts [format "%-22s %21s %21s %6d %+9.3f  %s" $label {*}$worst [llength $ports] $largest $largest_at]
  foreach miss $misses {
    puts "DIFFERS: $label: $miss"
  }
  if {[llength $misses]} {
    incr failures
  }
}

if {$failures} {
  puts "FAIL: $failures of [expr {[llength $argv] / 3}] comparisons differ by more than $limit ps, miss a port or can't be read"
  exit 1
}
puts "Every comparison matches within $limit ps"
