Lane report of the signoff-4 database
=====================================

Written by ``make check-lanes`` (``scripts/lane_arrivals.tcl``,
``scripts/lane_report.py``) inside the signoff-4 run, on its
``build/flow/final/felgueiras.def`` with the parasitics that the same run
extracted for SS and FF, each corner in a session of its own. Skew is the
lane's edge at its pin less its forwarded clock's edge, earliest and
latest, with the derates of the functional constraints. The limit is the
specification's ±50 ps, which every lane meets on both edges at both
corners. Against the tighter window that the clocks' 61 ps setup and 10 ps
hold uncertainty leave, a lane must lead its clock by 11 to 40 ps. At FF
every lane keeps that window on both edges (leads from 12.1 to 39.2 ps). At
SS it is missed (leads from 1.8 to 46.8 ps), as the sign-off timing check
reports (signoff/pending, ``runs/signoff-4.rst``).

The same check on the layout of revision 2 (ECO 2), inside signoff-8 with
that run's parasitics, gave this table row for row, so it is also the lane
report of revision 2.

======  =======  ============  =================  =====  =====  =========  ======
corner  antenna  pin           figure             least  most   limit      result
======  =======  ============  =================  =====  =====  =========  ======
SS      0        fwd_clk[0]    duty cycle (%)     48.9   50.9   45 to 55   pass
SS      0        dac0_lane[0]  skew at rise (ps)  -45.1  -1.8   -50 to 50  pass
SS      0        dac0_lane[0]  skew at fall (ps)  -45.3  -2.0   -50 to 50  pass
SS      0        dac0_lane[1]  skew at rise (ps)  -45.1  -1.8   -50 to 50  pass
SS      0        dac0_lane[1]  skew at fall (ps)  -45.3  -2.0   -50 to 50  pass
SS      0        dac0_lane[2]  skew at rise (ps)  -45.1  -1.9   -50 to 50  pass
SS      0        dac0_lane[2]  skew at fall (ps)  -45.4  -2.1   -50 to 50  pass
SS      0        dac0_lane[3]  skew at rise (ps)  -45.2  -2.0   -50 to 50  pass
SS      0        dac0_lane[3]  skew at fall (ps)  -45.4  -2.2   -50 to 50  pass
SS      0        dac0_lane[4]  skew at rise (ps)  -45.2  -2.0   -50 to 50  pass
SS      0        dac0_lane[4]  skew at fall (ps)  -45.4  -2.2   -50 to 50  pass
SS      0        dac0_lane[5]  skew at rise (ps)  -45.1  -1.9   -50 to 50  pass
SS      0        dac0_lane[5]  skew at fall (ps)  -45.3  -2.1   -50 to 50  pass
SS      0        dac0_lane[6]  skew at rise (ps)  -45.1  -1.9   -50 to 50  pass
SS      0        dac0_lane[6]  skew at fall (ps)  -45.3  -2.1   -50 to 50  pass
SS      0        dac0_lane[7]  skew at rise (ps)  -45.1  -1.9   -50 to 50  pass
SS      0        dac0_lane[7]  skew at fall (ps)  -45.3  -2.1   -50 to 50  pass
SS      0        dac0_frame    skew at rise (ps)  -45.0  -1.8   -50 to 50  pass
SS      0        dac0_frame    skew at fall (ps)  -45.3  -2.0   -50 to 50  pass
SS      1        fwd_clk[1]    duty cycle (%)     48.9   50.9   45 to 55   pass
SS      1        dac1_lane[0]  skew at rise (ps)  -46.7  -3.2   -50 to 50  pass
SS      1        dac1_lane[0]  skew at fall (ps)  -46.5  -3.6   -50 to 50  pass
SS      1        dac1_lane[1]  skew at rise (ps)  -46.8  -3.2   -50 to 50  pass
SS      1        dac1_lane[1]  skew at fall (ps)  -46.5  -3.6   -50 to 50  pass
SS      1        dac1_lane[2]  skew at rise (ps)  -46.7  -3.1   -50 to 50  pass
SS      1        dac1_lane[2]  skew at fall (ps)  -46.5  -3.7   -50 to 50  pass
SS      1        dac1_lane[3]  skew at rise (ps)  -46.7  -3.2   -50 to 50  pass
SS      1        dac1_lane[3]  skew at fall (ps)  -46.5  -3.7   -50 to 50  pass
SS      1        dac1_lane[4]  skew at rise (ps)  -46.8  -3.3   -50 to 50  pass
SS      1        dac1_lane[4]  skew at fall (ps)  -46.6  -3.8   -50 to 50  pass
SS      1        dac1_lane[5]  skew at rise (ps)  -46.8  -3.2   -50 to 50  pass
SS      1        dac1_lane[5]  skew at fall (ps)  -46.5  -3.7   -50 to 50  pass
SS      1        dac1_lane[6]  skew at rise (ps)  -46.7  -3.1   -50 to 50  pass
SS      1        dac1_lane[6]  skew at fall (ps)  -46.4  -3.6   -50 to 50  pass
SS      1        dac1_lane[7]  skew at rise (ps)  -46.7  -3.1   -50 to 50  pass
SS      1        dac1_lane[7]  skew at fall (ps)  -46.4  -3.7   -50 to 50  pass
SS      1        dac1_frame    skew at rise (ps)  -46.7  -3.1   -50 to 50  pass
SS      1        dac1_frame    skew at fall (ps)  -46.4  -3.5   -50 to 50  pass
FF      0        fwd_clk[0]    duty cycle (%)     49.4   50.6   45 to 55   pass
FF      0        dac0_lane[0]  skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_lane[0]  skew at fall (ps)  -38.9  -12.2  -50 to 50  pass
FF      0        dac0_lane[1]  skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_lane[1]  skew at fall (ps)  -38.9  -12.3  -50 to 50  pass
FF      0        dac0_lane[2]  skew at rise (ps)  -36.7  -12.3  -50 to 50  pass
FF      0        dac0_lane[2]  skew at fall (ps)  -39.0  -12.4  -50 to 50  pass
FF      0        dac0_lane[3]  skew at rise (ps)  -36.7  -12.4  -50 to 50  pass
FF      0        dac0_lane[3]  skew at fall (ps)  -39.0  -12.4  -50 to 50  pass
FF      0        dac0_lane[4]  skew at rise (ps)  -36.7  -12.4  -50 to 50  pass
FF      0        dac0_lane[4]  skew at fall (ps)  -39.0  -12.5  -50 to 50  pass
FF      0        dac0_lane[5]  skew at rise (ps)  -36.6  -12.3  -50 to 50  pass
FF      0        dac0_lane[5]  skew at fall (ps)  -39.0  -12.4  -50 to 50  pass
FF      0        dac0_lane[6]  skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_lane[6]  skew at fall (ps)  -39.0  -12.3  -50 to 50  pass
FF      0        dac0_lane[7]  skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_lane[7]  skew at fall (ps)  -39.0  -12.3  -50 to 50  pass
FF      0        dac0_frame    skew at rise (ps)  -36.6  -12.1  -50 to 50  pass
FF      0        dac0_frame    skew at fall (ps)  -38.9  -12.2  -50 to 50  pass
FF      1        fwd_clk[1]    duty cycle (%)     49.4   50.6   45 to 55   pass
FF      1        dac1_lane[0]  skew at rise (ps)  -37.1  -12.2  -50 to 50  pass
FF      1        dac1_lane[0]  skew at fall (ps)  -39.1  -12.6  -50 to 50  pass
FF      1        dac1_lane[1]  skew at rise (ps)  -37.1  -12.2  -50 to 50  pass
FF      1        dac1_lane[1]  skew at fall (ps)  -39.1  -12.6  -50 to 50  pass
FF      1        dac1_lane[2]  skew at rise (ps)  -37.1  -12.2  -50 to 50  pass
FF      1        dac1_lane[2]  skew at fall (ps)  -39.1  -12.7  -50 to 50  pass
FF      1        dac1_lane[3]  skew at rise (ps)  -37.2  -12.2  -50 to 50  pass
FF      1        dac1_lane[3]  skew at fall (ps)  -39.1  -12.8  -50 to 50  pass
FF      1        dac1_lane[4]  skew at rise (ps)  -37.2  -12.3  -50 to 50  pass
FF      1        dac1_lane[4]  skew at fall (ps)  -39.2  -12.8  -50 to 50  pass
FF      1        dac1_lane[5]  skew at rise (ps)  -37.2  -12.2  -50 to 50  pass
FF      1        dac1_lane[5]  skew at fall (ps)  -39.1  -12.7  -50 to 50  pass
FF      1        dac1_lane[6]  skew at rise (ps)  -37.1  -12.1  -50 to 50  pass
FF      1        dac1_lane[6]  skew at fall (ps)  -39.0  -12.7  -50 to 50  pass
FF      1        dac1_lane[7]  skew at rise (ps)  -37.1  -12.1  -50 to 50  pass
FF      1        dac1_lane[7]  skew at fall (ps)  -39.0  -12.7  -50 to 50  pass
FF      1        dac1_frame    skew at rise (ps)  -37.0  -12.1  -50 to 50  pass
FF      1        dac1_frame    skew at fall (ps)  -39.1  -12.5  -50 to 50  pass
======  =======  ============  =================  =====  =====  =========  ======
