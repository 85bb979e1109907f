# Database to DEF, for tools that read no database of this flow
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
