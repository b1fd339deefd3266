# Flat timing of the top with every bank linked from its own netlist, one mode and corner a session.
# With BANK_VIEW the banks are linked to that timing view instead, for comparison.

set mode $::env(MODE)
set corner $::env(CORNER)
set bank_view [expr {[info exists ::env(BANK_VIEW)] ? $::env(BANK_VIEW) : ""}]
set label [expr {$bank_view eq "" ? "$mode $corner" : "views $mode $corner"}]
set report_dir $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set crossing_paths 5

proc fail {text} {
  puts "FAIL flat $::label: $text"
  exit 1
}

# Setup is judged at the slow corner and hold at the fast one
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  fail "CORNER is $corner, not slow or fast"
}
set tag [dict get $corner_tags $corner]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# Inputs
set top_spef $::env(TOP_SPEF)
set inputs [list $::env(TOP_NETLIST) $::env(SDC) $top_spef]
if {$bank_view eq ""} {
  set block_libs $::env(MACRO_LIBS)
  lappend inputs $::env(BANK_NETLIST) $::env(BANK_SPEF)
} else {
  set block_libs [list $bank_view]
}
lappend inputs {*}$block_libs
foreach name $inputs {
  if {$name eq "" || ![file isfile $name] || [file size $name] == 0} {
    fail "no file '$name'"
  }
}

# Level of each SPEF
proc spef_design {file} {
  set handle [open $file]
  set head [read $handle 4096]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    fail "no *DESIGN line in $file"
  }
  return $design
}
set spefs [list $top_spef kvf_top]
if {$bank_view eq ""} {
  lappend spefs $::env(BANK_SPEF) kvf_bank
}
foreach {spef design} $spefs {
  if {[spef_design $spef] ne $design} {
    fail "$spef is written for [spef_design $spef], not $design"
  }
}
file mkdir $report_dir

# Libraries of the one corner
define_corners $corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $block_libs {
  read_liberty -corner $corner $lib
}

# Netlists
# The hierarchy is kept, so that each bank stays an instance for read_spef -path
read_verilog $::env(TOP_NETLIST)
if {$bank_view eq ""} {
  read_verilog $::env(BANK_NETLIST)
}
if {![link_design -hier kvf_top]} {
  fail "the top did not link"
}
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {$instance eq "" || [get_property $instance ref_name] ne "kvf_bank"} {
    fail "$bank is not an instance of the bank module"
  }
  if {$bank_view eq "" && [llength [get_cells -quiet $bank/*]] == 0} {
    fail "$bank links as an empty box"
  }
}

# Physical cells (taps, fill, decaps) link as empty boxes; any other cell
# without Liberty would drop its paths unseen
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    lappend empty [get_full_name $cell]
  }
}
if {[llength $empty]} {
  fail "[llength $empty] cells have no Liberty, first [lrange $empty 0 4]"
}

# Parasitics of every level
read_spef $top_spef
if {$bank_view eq ""} {
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

# A driver without parasitics passes only where its net has no load
report_parasitic_annotation -report_unannotated > $report_dir/annotation.txt
set handle [open $report_dir/annotation.txt]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no annotation counts in $report_dir/annotation.txt"
}
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    fail "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  fail "parasitics missing on [llength $loaded] loaded drivers and in part on $partial, first [lrange $loaded 0 4]"
}
puts "flat $label: parasitics on every loaded driver ($unannotated drivers without a load have none)"
if {$::env(TOP_ESTIMATED)} {
  puts "flat $label: top parasitics estimated from placement ([file tail $top_spef]), not a sign-off figure"
} else {
  puts "flat $label: top parasitics read from [file tail $top_spef]"
}

# Port budgets count from the top's own registers, as in the top's sign-off, where the banks are
# blocks. The constraints would otherwise take the mean clock arrival over the banks' registers too,
# which sit earlier in the tree (25 ps earlier at FF on run top-full-10), and every port path would
# move by that much. The clocks are made once to find the register nearest that mean.
set ::clock_tree_built 1
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 1000 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set port_reference {}
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match u_bank* [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    fail "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $arrivals {
    list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0]
  }]] 0 1]
  dict set port_reference $clock $nearest
  puts [format "flat %s: %s port budgets from %s, the mean of %d top registers being %.1f ps" \
    $label $clock $nearest [llength $arrivals] $mean]
}
delete_clock -all

# Constraints after the tree, clocks propagated into the banks
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The bank's constraints give its SRAM macros 10% more derate than other
# cells, since they have only a typical view; the top's constraints do not
# name them, so the same figures are set here.
if {$bank_view eq ""} {
  set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# Paths of a full report as {slack startpoint endpoint}, worst first
proc read_paths {file} {
  set handle [open $file]
  set paths {}
  set start {}
  set end {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set end {}
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$start eq "" || $end eq ""} {
        fail "unparsed path in $file before its slack $slack"
      }
      lappend paths [list $slack $start $end]
      set start {}
    }
  }
  close $handle
  return [lsort -real -index 0 $paths]
}

# Worst slack of the corner's check
with_output_to_variable text [list report_worst_slack -$side -digits 2]
if {![regexp "worst slack $side (-?\[\\d.\]+)" $text -> worst]} {
  fail "unparsed worst slack: $text"
}
with_output_to_variable text [list report_tns -$side -digits 2]
if {![regexp "tns $side (-?\[\\d.\]+)" $text -> tns]} {
  fail "unparsed total negative slack: $text"
}
report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew cap} \
  > $report_dir/$check.rpt
set paths [read_paths $report_dir/$check.rpt]
if {[llength $paths] == 0} {
  fail "no $check paths in $report_dir/$check.rpt"
}
if {abs([lindex $paths 0 0] - $worst) > 0.01} {
  fail "the worst path's slack [lindex $paths 0 0] is not the worst slack $worst"
}
puts [format "flat %s: %s worst %.1f ps, total negative %.1f ps, from %s to %s" \
  $label $check $worst $tns [lindex $paths 0 1] [lindex $paths 0 2]]

# Worst paths through a bank's pins, into, out of or between banks
set bank_pins [get_pins [lmap bank $banks {string cat $bank /*}]]
report_checks -path_delay $side -through $bank_pins -group_path_count $crossing_paths \
  -sort_by_slack -fields {slew cap} > $report_dir/$check-crossing.rpt
set crossing [read_paths $report_dir/$check-crossing.rpt]
if {[llength $crossing] == 0} {
  fail "no $check path crosses a bank boundary in $report_dir/$check-crossing.rpt"
}
foreach path [lrange $crossing 0 [expr {$crossing_paths - 1}]] {
  lassign $path slack start end
  puts [format "flat %s: crossing %s %.1f ps from %s to %s" $label $check $slack $start $end]
}

if {$worst < 0} {
  puts [format "FAIL flat %s: %s worst %.1f ps (crossing a bank boundary %.1f ps)" \
    $label $check $worst [lindex $crossing 0 0]]
  exit 1
}
puts [format "PASS flat %s: %s worst %.1f ps (crossing a bank boundary %.1f ps)" \
  $label $check $worst [lindex $crossing 0 0]]
