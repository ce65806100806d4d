# Bad input of the metal-only change: the AND2 of cluster c06 lifted from its
# tie and left unconnected. The stage must stop before routing.
eco_lift spare_c06_and2 A
