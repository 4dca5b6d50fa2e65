# Outline of felgueiras4, the four-slot derivative
# Until its first placement the core is sized from the synthesized cells, with
# their scan twins, and the macros at CORE_UTILIZATION.
export DIE_AREA =
export CORE_AREA =

# Stage rows of the derivative's runs
RUNS_TABLE = runs/felgueiras4/runs.csv
