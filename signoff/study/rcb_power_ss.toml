# Study of the base design: its power with the cells' leakage at SS, beside
# the 1.0 GHz grade's (rcb_g1000_power_ss.toml). The base's sign-off takes
# power at TT, the default corner; this configuration is the base's with the
# corner set, for `--only power`.
include = "signoff/rcb.toml"

[power]
corner = "SS"
