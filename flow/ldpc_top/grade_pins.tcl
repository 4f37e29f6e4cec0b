# The floorplan places the signal pins by the netlist's connections, which
# moved 219 of release 1.x's 275 pins for the grade's netlist. The chip
# places the grade where release 1.x stands, so every pin takes release
# 1.x's layer, shape and place from that release's floorplan.
set source_def $::env(TOP_PIN_SOURCE)
set file [open $source_def]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  error "$source_def has no PINS section"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placed 0
foreach entry [lrange [split [string map {"\n    - " \x01} $section] \x01] 1 end] {
  if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
          $entry -> name layer x1 y1 x2 y2 pin_status x y]} {
    error "cannot read the pin entry '[string range $entry 0 60]' of $source_def"
  }
  set name [string map {\\ {}} $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name of $source_def is not a port of the grade's top"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $pin_status]
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] != 1 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has [llength [$bterm getBPins]] pins after the copy"
  }
}
puts "$placed pins placed as in $source_def"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
