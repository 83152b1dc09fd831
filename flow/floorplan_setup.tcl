# The floorplan step repairs timing before any hook of its own sets the cells that are not to be used.
set_dont_use $::env(DONT_USE_CELLS)
