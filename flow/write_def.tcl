# Layout database to DEF

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "def: wrote $::env(LAYOUT_DEF)"
