foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(ODB)
