# Outline of felgueiras4, the four-slot derivative
# Fixed at its first placement (plan, Four-slot derivative): 5,572 sites by
# 855 rows of core inside a 1.08 um margin.
export DIE_AREA = 0 0 303.048 233.01
export CORE_AREA = 1.08 1.08 301.968 231.93

# The core_clk root sits at the centre of the die, in the band, which is
# tall enough to take it and the root buffers.
export CLOCK_ROOT_AT = centre

# Stage rows of the derivative's runs
RUNS_TABLE = runs/felgueiras4/runs.csv
