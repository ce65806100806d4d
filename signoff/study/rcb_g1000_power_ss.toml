# Study of the 1.0 GHz grade: its power with the cells' leakage at SS. The
# grade's sign-off takes power at TT, the default corner; this configuration
# is the grade's with the corner set, for `--only power`.
include = "signoff/rcb_g1000.toml"

[power]
corner = "SS"
