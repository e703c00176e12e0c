# Top DEF for the bump map

read_db $::env(NRC_DEF_IN)
write_def $::env(NRC_DEF_OUT)
puts "Top DEF: wrote $::env(NRC_DEF_OUT)"
