# DEF to database, for a DEF that a script has changed outside the layout tool
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_DEF)
write_db $::env(STAGE_ODB)
