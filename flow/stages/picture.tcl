# Picture of a stage's database for the run records

source flow/stages/load.tcl

save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
