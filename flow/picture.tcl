source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $layout_dir/9_stitch.def

# Supply straps hide the cells, so the picture shows cells, macros, pins and the
# matrix region alone.
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [setting_from_environment PICTURE $layout_dir/$design_name.png]
