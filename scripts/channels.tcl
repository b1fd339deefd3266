# Channel widths of the top from its DEF: each gap between bank instances, and between banks and the die edge

set check channels
set block_master $::env(BLOCK_MASTER)
set limit 12.0
source [file join [file dirname [info script]] read_layout.tcl]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    set box [$inst getBBox]
    lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $banks] < 2} {
  fail "[llength $banks] instances of $block_master in $::env(DEF)"
}
set die [$block getDieArea]

# Nearest bank or die edge on each side of each bank, among the banks that
# share some of its span across that side
set widest 0.0
set over 0
set seen {}
foreach bank $banks {
  lassign $bank name x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {$x0 - [$die xMin]}] }
      east  { set gap [expr {[$die xMax] - $x1}] }
      south { set gap [expr {$y0 - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - $y1}] }
    }
    set neighbour "die edge"
    foreach other $banks {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} {
        continue
      }
      if {$side in {west east}} {
        set facing [expr {$oy0 < $y1 && $oy1 > $y0}]
        set distance [expr {$side eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
      } else {
        set facing [expr {$ox0 < $x1 && $ox1 > $x0}]
        set distance [expr {$side eq "south" ? $y0 - $oy1 : $oy0 - $y1}]
      }
      if {$facing && $distance >= 0 && $distance < $gap} {
        set gap $distance
        set neighbour $other_name
      }
    }
    set pair [lsort [list $name $neighbour]]
    if {$neighbour ne "die edge" && $pair in $seen} {
      continue
    }
    lappend seen $pair
    set width [expr {$gap / $micron}]
    set widest [expr {max($widest, $width)}]
    if {$width > $limit} {
      incr over
      puts [format "FAIL channels %s: %s %s to %s %.3f um" $level $name $side $neighbour $width]
    } else {
      puts [format "pass channels %s: %s %s to %s %.3f um" $level $name $side $neighbour $width]
    }
  }
}

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "%s channels %s: widest gap %.3f um over %d gaps around %d banks, %d wider than the limit of %.0f um" \
  $verdict $level $widest [llength $seen] [llength $banks] $over $limit]
exit [expr {$over ? 1 : 0}]
