# Abstract of the routed block: pins on their layers, every used layer blocked
read_db $::env(DESIGN)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
