# DEF of a saved stage, for sign-off's early checks and for pictures
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
