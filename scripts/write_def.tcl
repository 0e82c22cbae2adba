read_db $::env(CHECK_DB)
file mkdir [file dirname $::env(CHECK_DEF)]
write_def $::env(CHECK_DEF)
