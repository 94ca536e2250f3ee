# Broken copy of a placed top

# Read the placed top
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Turn the first bank on its side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "break: turned [$inst getName] to R90"
    break
  }
}

# Move the first result pin to the west edge at the same height
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shift [expr {[$box xMin] - [$die xMin]}]
        set x1 [expr {[$box xMin] - $shift}]
        set x2 [expr {[$box xMax] - $shift}]
        set y1 [$box yMin]
        set y2 [$box yMax]
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    puts "break: moved [$bterm getName] to the west edge"
    break
  }
}

write_def $::env(BROKEN_DEF)
