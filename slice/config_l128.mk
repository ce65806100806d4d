# Layout settings of the trial slice for the derivative rcb-l128: those of
# rcb's slice (slice/config.mk) around the larger block

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: the block at (12.096, 15.12) with 8.856 um of rows to its west,
# 11.88 um to its south, 11.043 um to its east and 24.03 um to its north,
# each outside the 2.16 um keep-out.
# At rcb's y of 10.8 the keep-out would end 0.03 um below the slice's M8
# pair at 121.8 um, so the block sits 4.32 um higher. The pairs at 3.0 and
# 132.6 um then clear the keep-out by 5.56 and 6.51 um, the pairs that meet
# it are cut there (slice/pdn.tcl), and the top pair at 143.4 um lies whole
# inside the core.
# The north rows reach 16.19 um past the placer's 10 um halo round the block.
# With 7.55 um the macro placer took that strip for a notch and blocked it,
# and the cores' registers went to the east and west edges of the die.
export BLOCK_ORIGIN = 12.096 15.12
export DIE_AREA = 0 0 189.594 151.2
export CORE_AREA = 1.08 1.08 188.514 150.12
