source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
kvf_load 5_3_eco

# Every row full and tapped: fill leaves no free site, and each row segment
# beside a macro keeps a tap
set block [kvf_block]
set rows [dict create]
set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows [$row getName] [list [$row getBBox] 0 0]
  dict lappend rows_at [[$row getBBox] yMin] [$row getName]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach name [dict get $rows_at [$box yMin]] {
    lassign [dict get $rows $name] row_box width taps
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      incr width [$master getWidth]
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
      }
      dict set rows $name [list $row_box $width $taps]
      break
    }
  }
}
set gaps 0
set untapped 0
dict for {name entry} $rows {
  lassign $entry row_box width taps
  set free [expr {[$row_box dx] - $width}]
  if {$free != 0} {
    puts "final: row $name has [expr {$free / double([kvf_dbu])}] um free"
    incr gaps
  }
  if {$taps == 0} {
    puts "final: row $name has no tap"
    incr untapped
  }
}
puts "final: [dict size $rows] rows, $gaps with free sites, $untapped without a tap"
if {$gaps > 0 || $untapped > 0} {
  error "final: rows not filled or not tapped"
}

kvf_save 6_final

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
kvf_report 6_final [list rows [dict size $rows]]
