# A 0.32 um step puts way 1 at 84.16 um above the core edge, which is no
# multiple of the 0.27 um row height.
set macro_grid_y 0.32
