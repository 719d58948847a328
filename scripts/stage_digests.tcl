read_db $::env(DIGEST_ODB)
write_def $::env(DIGEST_OUT).def
write_verilog $::env(DIGEST_OUT).v
