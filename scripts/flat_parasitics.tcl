# Parasitics of one level for the flat timing check: extracted from a routed database, or estimated from placement

set level $::env(LEVEL)
set method $::env(METHOD)
set spef $::env(SPEF)

proc fail {text} {
  puts "FAIL flat parasitics $::level: $text"
  exit 1
}

if {![file exists $::env(DATABASE)]} {
  fail "no file $::env(DATABASE)"
}
file delete -force $spef
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
  fail "no nets in $::env(DATABASE)"
}

# Extraction
# The rules hold one model, so one file serves both corners.
if {$method eq "extract"} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {![file exists $rules]} {
    fail "no file $rules"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

# Estimate from placement
# The kit's Liberty sets the units of the wire settings. Clock wires are
# taken on the layer that the level's clock stage estimates them on.
} elseif {$method eq "estimate"} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*] 0]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement -spef_file $spef
} else {
  fail "METHOD is $method, not extract or estimate"
}

if {![file exists $spef] || [file size $spef] == 0} {
  fail "no parasitics written to $spef"
}
set handle [open $spef]
set nets 0
while {[gets $handle line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $handle
if {$nets == 0} {
  fail "$spef holds no net"
}
puts "PASS flat parasitics $level: $nets nets by $method from [file tail $::env(DATABASE)]"
