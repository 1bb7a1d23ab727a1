# Figures of one path in a full_clock_expanded report. The launch and capture clock pins are the first
# lines on the start and end instances in each half of the path, and a port launches at the clock
# arrival that its input delay counts from.
proc report_point {line} {
  set words [regexp -all -inline {\S+} $line]
  set edge [lsearch -regexp $words {^[\^v]$}]
  if {$edge < 1} {
    return {}
  }
  return [list [lindex $words $edge-1] [lindex $words $edge+1]]
}

proc path_figures {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel

  set start ""
  set end ""
  set half launch
  set crpr 0.0
  set setup none
  foreach line $lines {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \(rise edge\)} $line -> edge_time]} {
      set edge($half) $edge_time
    }
    if {$half eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> arrival]} {
      set half capture
    }
    regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> crpr
    regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library setup time} $line -> setup
    regexp {^\s*([-0-9.]+)\s+data required time} $line -> required
    regexp {^\s*([-0-9.]+)\s+slack} $line -> slack

    # A port's launch is the clock arrival that its input delay counts from
    if {$half eq "launch" && ![info exists launch_pin] &&
        [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
      set launch_pin $start
      set launch_time [expr {$time - $delay}]
    }
    lassign [report_point $line] time pin
    if {$pin eq ""} {
      continue
    }
    if {$half eq "launch" && ![info exists launch_pin] && [string first "$start/" $pin] == 0} {
      set launch_pin $pin
      set launch_time $time
    }
    if {$half eq "capture" && ![info exists capture_pin] && [string first "$end/" $pin] == 0} {
      set capture_pin $pin
      set capture_time $time
    }
  }
  foreach name {launch_pin capture_pin arrival required slack} {
    if {![info exists $name]} {
      error "no $name in $report"
    }
  }

  # Launch latency is late and capture latency early, each from its own clock edge
  return [format "%s -> %s launch %.4f capture %.4f data %.4f arrival %.4f required %.4f slack %.4f crpr %s setup %s" \
    $launch_pin $capture_pin [expr {$launch_time - $edge(launch)}] [expr {$capture_time - $edge(capture)}] \
    [expr {$arrival - $launch_time}] $arrival $required $slack $crpr $setup]
}
