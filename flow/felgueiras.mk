# Outline of felgueiras
# The outline is frozen at RTL freeze (plan, RTL freeze): 4,895 sites by 751
# rows of core inside a 1.08 um margin.
export DIE_AREA = 0 0 266.49 204.93
export CORE_AREA = 1.08 1.08 265.41 203.85
