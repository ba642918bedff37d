# Placed block as DEF for the picture

read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
