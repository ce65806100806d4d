# Simulator command lines of the layout checks: $(CHECK_SIM) TOP FILES PLUSARGS

CHECK_SIM = $(SIM) --seed 1 --top

# Gate-level runs leave out the cells' specify blocks, whose delays are all
# zero in the kit's models.
CHECK_GATE_SIM = $(SIM) -nospecify --seed 1 --top
