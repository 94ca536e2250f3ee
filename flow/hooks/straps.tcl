# Straps between pins

# Give the offset, spacing and pitch of M5 straps that fall in the gaps of a
# row of pins, VDD and VSS in nearby gaps, so that no wire from a pin has to
# step around a strap. The pins stand on a regular pitch, and the straps take
# one gap in every STRAP_PITCH_PINS.
proc straps_between_pins {pin_xs grid_x width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_xs [lsort -integer -unique $pin_xs]
  set pitch 0
  for {set i 1} {$i < [llength $pin_xs]} {incr i} {
    set step [expr {[lindex $pin_xs $i] - [lindex $pin_xs $i-1]}]
    if {$pitch == 0 || $step < $pitch} {
      set pitch $step
    }
  }
  set pin_pitch [expr {double($pitch) / $dbu}]
  set strap_pitch [expr {$pin_pitch * $::env(STRAP_PITCH_PINS)}]
  set first_gap [expr {([lindex $pin_xs 0] - $grid_x) / double($dbu) + $pin_pitch / 2}]
  set offset [expr {fmod($first_gap, $strap_pitch)}]
  set gaps [expr {int(ceil(($width + 0.072) / $pin_pitch))}]
  set spacing [expr {$gaps * $pin_pitch - $width}]
  return [list $offset $spacing $strap_pitch]
}
