# Simulator command lines of the layout checks: $(CHECK_SIM) TOP FILES PLUSARGS

CHECK_SIM = $(SIM) --seed 1 --top

# Gate-level runs leave out the cells' specify blocks, whose delays are all
# zero in the kit's models.
CHECK_GATE_SIM = $(SIM) -nospecify --seed 1 --top

# Bench runs in four states from a random two-state start of the block:
# $(call RANDOM_START_SIM,SEED[,MODULE]) -f FILES --top TOP PLUSARGS. Every
# register, memory and variable inside the block (rcb, or MODULE) starts at 0s
# and 1s drawn from SEED, as after power-up, while the bench's own variables
# start at x.
RANDOM_START_SIM = $(SIM) --seed 1 --timescale 1ns/1ps --two-state=random:$(1) --two-state-module $(or $(2),rcb)

# Bench runs in four states from x, as sign-off's bench starts them:
# $(BENCH_SIM) -f FILES --top TOP PLUSARGS
BENCH_SIM = $(SIM) --seed 1 --timescale 1ns/1ps
