lassign $argv vcd_file start period count out_dir
if {[llength $argv] != 5} {
  puts stderr "usage: slice_vcd.tcl VCD START PERIOD COUNT OUT_DIR"
  exit 1
}
set input [open $vcd_file]

# header
# flat instance names hold the hierarchy divider, which the activity reader takes as a level, so
# it is escaped in the scope names
set header ""
while {[gets $input line] >= 0} {
  if {[string match {$scope module *} $line]} {
    set line [string map {/ \\/} $line]
  }
  append header $line\n
  if {[string match {*$enddefinitions*} $line]} {
    break
  }
}
if {![string match {*$enddefinitions*} $header]} {
  puts stderr "slice_vcd: no \$enddefinitions in $vcd_file"
  exit 1
}

# one file a period
# a slice ends with a stamp at its full length, so the activity reader divides by one period
proc open_slice {index} {
  set ::output [open [format "%s/period_%02d.vcd" $::out_dir $index] w]
  puts -nonewline $::output $::header
  puts $::output "#0"
  puts $::output "\$dumpvars"
  dict for {id change} $::values {
    puts $::output $change
  }
  puts $::output "\$end"
  set ::opened 1
}

proc close_slice {index} {
  if {!$::opened} {
    open_slice $index
  }
  puts $::output "#$::period"
  close $::output
  set ::opened 0
}

set values [dict create]
set slice -1
set slice_start 0
set opened 0
set last_time 0
while {[gets $input line] >= 0} {
  set first [string index $line 0]
  if {$first eq "#"} {
    set time [string range $line 1 end]
    if {$time < $last_time} {
      puts stderr "slice_vcd: time runs back at $line"
      exit 1
    }
    set last_time $time
    while {$slice + 1 < $count && $time >= $start + ($slice + 1) * $period} {
      if {$slice >= 0} {
        close_slice $slice
      }
      incr slice
      set slice_start [expr {$start + $slice * $period}]
    }
    if {$slice >= 0 && $time >= $slice_start + $period} {
      break
    }
    if {$slice >= 0 && $time > $slice_start} {
      if {!$opened} {
        open_slice $slice
      }
      puts $output "#[expr {$time - $slice_start}]"
    }
    continue
  }
  switch -- $first {
    0 - 1 - x - z - X - Z {
      dict set values [string range $line 1 end] $line
    }
    b - B {
      dict set values [lindex [split $line] 1] $line
    }
    default {
      if {$first eq "\$" || [string trim $line] eq ""} {
        continue
      }
      puts stderr "slice_vcd: unparsed line: $line"
      exit 1
    }
  }
  if {$opened} {
    puts $output $line
  }
}
close $input

if {$slice + 1 != $count || $last_time < $start + $count * $period} {
  puts stderr "slice_vcd: $vcd_file ends at $last_time, before the last of $count periods from $start"
  exit 1
}
close_slice $slice
puts "slice_vcd: $count periods of $period from $start"
