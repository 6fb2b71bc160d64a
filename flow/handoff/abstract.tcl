read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "handoff: wrote $::env(OUT)"
