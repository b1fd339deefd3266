# The kit's LEFs, the macros' or blocks' LEFs (LEFS) and a level's DEF, for the layout checks

proc fail {text} {
  puts "FAIL $::check $::level: $text"
  exit 1
}

set level $::env(LEVEL)
if {![file exists $::env(DEF)]} {
  fail "no DEF $::env(DEF)"
}
foreach lef [concat [lsort [glob $::env(PLATFORM_DIR)/lef/asap7_tech_*.lef]] \
    [lsort [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]] $::env(LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
