# DEF of one stage's database
read_db $::env(DESIGN)
write_def $::env(DEF)
