# Database and DEF of the change's layout, read from its spliced DEF
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
