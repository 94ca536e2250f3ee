# Input pin buffers

# Drive every input whose nearest load stands far from its pin from a buffer
# at the pin. A timing view lumps the pin's wire into one pin capacitance, so
# the driver outside reads slower on it than on the real wire, and the fast
# view then showed up to 2.8 ps more hold slack at the scan inputs than flat
# timing did (run top-route-6, 64 um from scan_in[3] to its load).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PIN_BUFFER_REACH) * $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }

  # Measure from the pin to the nearest load
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest <= $reach} {
    continue
  }

  # Put the buffer on the pin and let legalization move it into a row
  set name pin_buffer_$added
  insert_buffer -buffer_cell $::env(PIN_BUFFER_CELL) -net [$net getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_out
  utl::info FLW 985 [format "Pin buffer %s on %s, whose nearest load was %.1f um away" $name [$bterm getName] [expr {double($nearest) / $dbu}]]
  incr added
}
utl::info FLW 986 "$added input pins buffered at the pin"
