# Layout as DEF

set stage $::env(RESULTS_DIR)/$::env(DEF_STAGE)
read_db $stage.odb
write_def $stage.def
puts "write_def: $stage.def"
