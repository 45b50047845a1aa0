read_db $::env(FSC_ODB)
write_def $::env(FSC_DEF)
