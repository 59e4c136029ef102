read_lef $::env(TECH_LEF)

# ABSTRACT
puts "views: section abstract"
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  puts "views: the abstract has no macro $::env(DESIGN)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "views: abstract class [$master getType] size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] origin [lmap value [$master getOrigin] {expr {double($value) / $dbu}}]"

foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      puts "views: pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] $corners"
    }
  }
}

foreach box [$master getObstructions] {
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  puts "views: obstruction [[$box getTechLayer] getName] $corners"
}
puts "views: section end"
