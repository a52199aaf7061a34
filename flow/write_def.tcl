# Layout to DEF

set stage $::env(LAYOUT_STAGE)
read_db $stage.odb
write_def $stage.def
puts "write_def: $stage.odb to $stage.def"
