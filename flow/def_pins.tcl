proc frozen_pins_read {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} { error "frozen pins: no PINS section in $path" }
  set units 1000.0
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  set pins {}
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*(?:PINS \d+\s*)?-\s+(\S+)\s+\+\s+NET} $statement -> name]} continue
    if {[regexp {USE (POWER|GROUND)} $statement]} continue
    set name [string map {\\ {}} $name]
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2]} {
      error "frozen pins: no shape for $name"
    }
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> x y]} {
      error "frozen pins: $name is not placed in orientation N"
    }
    dict set pins $name [list $layer $units [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $pins
}

proc def_die_size {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
    error "no DIEAREA from the origin in $path"
  }
  return [list $width $height]
}
