# The floorplan step sizes cells for timing before it sets the cells to
# avoid, so the list is set here first
set_dont_use $::env(DONT_USE_CELLS)
