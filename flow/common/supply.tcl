# Supply geometry that both levels share

# The top's M7 straps repeat at 16.128 um, a ninth of the bank pitch, so each
# bank column sees them at the same offsets from its own origin (bank x origins
# are multiples of 0.192 um, where M5 and M7 tracks meet).
set m7_strap_width 0.544
set m7_strap_spacing 0.416
set m7_strap_pitch 16.128
set m7_strap_offset 6.912

# The chip's M8 pairs cross the top from west to east, ten over its height,
# and land on the M7 straps of their net (integration notes, section Power)
set m8_landing_pairs 10
set m8_landing_pitch 27.4
set m8_landing_offset 13.7

# The bank's M5 straps fall under every M7 pair and halfway between
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 8.064
set m5_strap_offset [expr {$m7_strap_offset + 0.384}]

# Pins stay off the tracks that these straps take: the bank's under both
# kinds, the top's under its M7 pairs and the via stacks beneath them.
# Strap offsets give the centre line of a pair's first strap.
proc kvf_strap_keepouts {x_end {layers {M5 M7}}} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset
  global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set margin 0.1
  set keepouts {}
  foreach layer $layers {
    if {$layer eq "M7"} {
      lassign [list $m7_strap_offset $m7_strap_pitch $m7_strap_width $m7_strap_spacing] offset pitch width spacing
    } else {
      lassign [list $m5_strap_offset $m5_strap_pitch $m5_strap_width $m5_strap_spacing] offset pitch width spacing
    }
    for {set x [expr {$offset - $pitch}]} {$x < $x_end} {set x [expr {$x + $pitch}]} {
      lappend keepouts [list [expr {$x - $width / 2 - $margin}] [expr {$x + 1.5 * $width + $spacing + $margin}]]
    }
  }
  return $keepouts
}

# Bands of M6 that a bank leaves to the top's horizontal buses, one between
# each pair of its M6 straps, as {y0 y1} in bank coordinates. The straps'
# centre lines count from the core's lower edge.
proc kvf_top_m6_bands {core_y0 core_y1 strap_offset strap_pitch strap_width strap_spacing band_width} {
  set bands {}
  if {$band_width <= 0} {
    return $bands
  }
  set pair_top [expr {$strap_spacing + 1.5 * $strap_width}]
  for {set y [expr {$core_y0 + $strap_offset}]} {$y < $core_y1} {set y [expr {$y + $strap_pitch}]} {
    set middle [expr {$y + ($pair_top + $strap_pitch - $strap_width / 2) / 2}]
    set y0 [expr {$middle - $band_width / 2}]
    set y1 [expr {$middle + $band_width / 2}]
    if {$y0 > $core_y0 && $y1 < $core_y1} {
      lappend bands [list $y0 $y1]
    }
  }
  return $bands
}
