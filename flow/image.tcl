# Picture of the placed block, for the open tools' viewer

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Cells and macros only: the grid would hide them
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
