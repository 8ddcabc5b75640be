read_db $::env(SBC_DB)
write_def $::env(SBC_DEF)
