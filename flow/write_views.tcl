foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# ABSTRACT
# Every routing layer is blocked over the whole block. TopMetal1 is blocked
# too, except over the supply straps and one spacing around them, so that
# the top can reach the strap pins from TopMetal2.
proc subtract {rects cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $rect
      continue
    }
    if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $cx0)}]
    set right [expr {min($x1, $cx1)}]
    if {$cy0 > $y0} { lappend kept [list $left $y0 $right $cy0] }
    if {$cy1 < $y1} { lappend kept [list $left $cy1 $right $y1] }
  }
  return $kept
}

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  set file [open $::env(LEF)]
  set text [read $file]
  close $file

  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spacing [expr {double([[[ord::get_db_tech] findLayer TopMetal1] getSpacing]) / $units}]
  set die [$block getDieArea]
  set free [list [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]]

  set straps 0
  foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n.*?\n      LAYER TopMetal1 ;\n(.*?)\n    END\n" $text -> shapes]} {
      error "no TopMetal1 strap pin $net in $::env(LEF)"
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $shapes] {
      set free [subtract $free [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
      incr straps
    }
  }

  set obstruction "    LAYER TopMetal1 ;\n"
  foreach rect $free {
    append obstruction "     RECT  [join [lmap value $rect { format %.3f $value }] { }] ;\n"
  }
  if {![regsub "\n    LAYER TopMetal1 ;\n( *RECT \[^\n\]*\n)+" $text "\n$obstruction" text]} {
    error "no TopMetal1 obstruction in $::env(LEF)"
  }
  set file [open $::env(LEF) w]
  puts -nonewline $file $text
  close $file
  puts "abstract: $straps strap pins, [llength $free] TopMetal1 obstructions between them"
}

# TIMING VIEW
# Each corner's view is written in a session of its own, with that corner's
# libraries alone, because with both loaded the fast view takes the slow
# corner's clock-to-output.
if {[info exists ::env(LIBERTY)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  write_timing_model -library_name mugwort_gl_$::env(CORNER) -cell_name mugwort_gl $::env(LIBERTY)
}
