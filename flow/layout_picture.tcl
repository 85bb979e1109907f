# Picture of a placed layout from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
