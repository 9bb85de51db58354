read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach abstract $::env(READBACK_ABSTRACTS) {
  read_lef $abstract
}

# Every macro with its size, and every pin with its direction, use, layers and
# the box around its shapes, in microns.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    puts [format "abstract %s %s %.3f %.3f" $name [$master getType] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    foreach mterm [$master getMTerms] {
      set layers {}
      set box {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lappend layers [[$shape getTechLayer] getName]
          set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {![llength $box]} {
            set box $corners
          } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
              [expr {min([lindex $box 1], [lindex $corners 1])}] \
              [expr {max([lindex $box 2], [lindex $corners 2])}] \
              [expr {max([lindex $box 3], [lindex $corners 3])}]]
          }
        }
      }
      set box [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]
      puts "pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join [lsort -unique $layers] ,] $box"
    }
    set blocked {}
    foreach shape [$master getObstructions] {
      lappend blocked [[$shape getTechLayer] getName]
    }
    puts "blocked $name [join [lsort -unique $blocked] ,]"
  }
}
