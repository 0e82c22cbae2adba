source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lef $hardened_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover the cells, so it stays hidden.
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
