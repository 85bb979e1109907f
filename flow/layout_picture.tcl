# Picture of a placed layout from its DEF
# Instance names are left out: at this width they show only as "...acro".
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)
save_image -width $::env(PICTURE_WIDTH) -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
