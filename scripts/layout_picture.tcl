read_db $::env(KWB_ODB)
write_def $::env(KWB_DEF)
