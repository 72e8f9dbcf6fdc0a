# DEF of a placed level for its picture
read_db $::env(PICTURE_INPUT)
write_def $::env(PICTURE_DEF)
