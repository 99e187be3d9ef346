# PICTURE OF A LAYOUT
source [file join [file dirname [info script]] kit_lefs.tcl]
read_def $::env(IMAGE_DEF)

# Supply nets hidden, so that the cells show
save_image -resolution 0.25 -display_option {Nets/* false} $::env(IMAGE_PNG)
