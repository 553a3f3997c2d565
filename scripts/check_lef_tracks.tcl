set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $::env(CIRE_BUILD)/rules/reserved_tracks.tcl

# The abstract must leave every reserved Metal5 track of the block open: no obstruction or
# pin rectangle on the reserved layer may touch a reserved wire.
set lef [open $::env(CIRE_LEF)]
set units 1000.0
set layer ""
set rects 0
set hits 0
set size_y ""
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set size_y [lindex $words 3]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$layer ne $reserved_layer} {
        continue
      }
      incr rects
      set low  [expr {round([lindex $words 2] * $units)}]
      set high [expr {round([lindex $words 4] * $units)}]
      set first [expr {int(ceil(($low - $reserved_offset - $reserved_width / 2) / double($reserved_pitch)))}]
      set track [expr {$reserved_offset + $first * $reserved_pitch}]
      if {$track - $reserved_width / 2 < $high && $track + $reserved_width / 2 > $low} {
        incr hits
      }
    }
  }
}
close $lef
if {$size_y eq ""} {
  puts "check_lef_tracks: no SIZE in $::env(CIRE_LEF)"
  exit 1
}
if {$rects == 0} {
  puts "check_lef_tracks: no $reserved_layer rectangles in $::env(CIRE_LEF)"
  exit 1
}
puts "check_lef_tracks: $hits of $rects $reserved_layer rectangles touch a reserved track"

# An MX flip keeps the reserved tracks on the chip's only if the height is whole pitches.
set height [expr {round($size_y * $units)}]
set off_grid [expr {$height % $reserved_pitch}]
puts [format "check_lef_tracks: height %.2f um, %.2f reserved pitches" $size_y [expr {$height / double($reserved_pitch)}]]
if {$off_grid != 0} {
  puts "check_lef_tracks: the height is not a whole number of reserved pitches"
}
exit [expr {$hits > 0 || $off_grid != 0}]
