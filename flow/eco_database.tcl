# Database and DEF of the ECO's layout, read from its edited DEF
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
