source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; the supply straps would cover them
save_image -resolution 5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
