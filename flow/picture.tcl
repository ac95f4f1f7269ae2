# layout picture of a database, with the supply nets hidden
read_db $::env(PICTURE_SOURCE)
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
