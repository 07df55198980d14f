# The stage's database, and a DEF for the open tools and sign-off

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
