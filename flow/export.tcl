set stem [file rootname $::env(STAGE_DB)]
read_db $::env(STAGE_DB)
write_def $stem.def
write_verilog $stem.v
