source flow/top/load.tcl
source flow/top/settings.tcl
open_stage 2_1_floorplan

# PINS OF THE RELEASE
# The re-laid top keeps every signal pin of release 1.0 where it was. Placing
# them again from the patched netlist's connections moves 271 of them, so
# each is set from the released DEF, with its layer, centre and size.
set start_def $::env(ECO_START_DEF)
set stream [open $start_def]
set text [read $stream]
close $stream

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
  error "no units in $start_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
  error "no PINS section in $start_def"
}

set placed 0
foreach entry [regexp -all -inline {\n\s+- [^;]+;} $pins_text] {
  if {[string match {*USE POWER*} $entry] || [string match {*USE GROUND*} $entry]} continue
  set pattern {- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  if {![regexp -- $pattern $entry -> name layer x1 y1 x2 y2 x y]} {
    error "pin entry not understood: [string trim $entry]"
  }
  set name [string map {\\ {}} $name]
  set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]]
  set size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
  incr placed
}

set ports [llength [get_ports *]]
puts "pins: $placed placed from $start_def, $ports ports"
if {$placed != $ports} {
  error "$placed pins placed for $ports ports"
}

save_stage 2_2_pins
