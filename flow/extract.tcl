# Extraction of the routed layout for the ECO, in a session of its own,
# because extraction drops the router's patches from the database in
# memory. The kit's rules give nominal parasitics. The slow corner reads
# the wire capacitance 12% higher and the fast corner 12% lower, as the
# sign-off timing does.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb

# The database holds a tenth of the kit's via resistances, so the cut
# layers take theirs from the kit's technology LEF.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT} $line]} { set cut 1 }
  if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    incr cuts
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $lef
if {$cuts < 7} { error "only $cuts cut layers with a resistance in $::env(TECH_LEF)" }

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_DIR)/nominal.spef

# CORNER FILES
set source [open $::env(ECO_DIR)/nominal.spef]
set text [read $source]
close $source
if {![regexp {\*C_UNIT 1 PF} $text]} { error "nominal.spef has no capacitance unit of 1 PF" }
foreach {corner scale} {slow 1.12 fast 0.88} {
  set out [open $::env(ECO_DIR)/$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
puts "extraction: $::env(ECO_DIR)/slow.spef and fast.spef"
