# Delay cells for hold repair

# The platform bars every cell of the xp drive strengths, the kit's delay
# cells among them, so hold repair had only BUFx2 and up to pad short paths:
# 5,157 buffers in the tile at the clock tree stage, 8.8% of its cell area,
# packed beside the pins and the scan chains, where the tile's global route
# overflowed. A delay cell gives more delay for its area. The flow's timing
# repair may take them; every other step keeps them barred, because the
# placement's repair took 298 of them as signal buffers when they were free
# throughout. Sourcing this file wraps the flow's repair_timing_helper.
proc ::hold_cells {state} {
  set cells {}
  foreach name $::env(HOLD_CELLS) {
    set found [get_lib_cells -quiet */$name]
    if {[llength $found] == 0} {
      utl::error FLW 989 "Delay cell $name is in no library."
    }
    lappend cells {*}$found
  }
  if {$state eq "free"} {
    unset_dont_use $cells
  } else {
    set_dont_use $cells
  }
  utl::info FLW 990 "Delay cells for hold repair: [llength $::env(HOLD_CELLS)] $state."
}

if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    hold_cells free
    catch {::stock_repair_timing_helper {*}$args} result options
    hold_cells barred
    return -options $options $result
  }
}
