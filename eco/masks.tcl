# layers whose signal wires differ between two sorted lists of eco/wires.tcl
# tclsh eco/masks.tcl START_LIST FIX_LIST
lassign $argv start_list fix_list
foreach list [list $start_list $fix_list] {
  if {![file exists $list] || [file size $list] == 0} {
    puts stderr "masks: no wire list $list"
    exit 1
  }
}

proc count {kind line} {
  global removed added nets layers
  lassign [split $line " "] layer net
  dict incr $kind $layer
  dict set nets $layer $net 1
  dict set layers $layer 1
}

set removed {}
set added {}
set nets {}
set layers {}
set old [open $start_list]
set new [open $fix_list]
set old_line ""
set new_line ""
set old_more [expr {[gets $old old_line] >= 0}]
set new_more [expr {[gets $new new_line] >= 0}]
while {$old_more || $new_more} {
  if {$old_more && $new_more && $old_line eq $new_line} {
    set old_more [expr {[gets $old old_line] >= 0}]
    set new_more [expr {[gets $new new_line] >= 0}]
  } elseif {!$new_more || ($old_more && [string compare $old_line $new_line] < 0)} {
    count removed $old_line
    set old_more [expr {[gets $old old_line] >= 0}]
  } else {
    count added $new_line
    set new_more [expr {[gets $new new_line] >= 0}]
  }
}
close $old
close $new

foreach layer [lsort [dict keys $layers]] {
  set gone [expr {[dict exists $removed $layer] ? [dict get $removed $layer] : 0}]
  set made [expr {[dict exists $added $layer] ? [dict get $added $layer] : 0}]
  puts [format "%-10s %6d shapes removed, %6d added, on %3d nets" $layer $gone $made \
    [dict size [dict get $nets $layer]]]
}
if {[dict size $layers] == 0} {
  puts "no signal wire differs"
}
