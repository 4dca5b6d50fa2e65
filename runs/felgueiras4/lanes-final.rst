Lane report of felgueiras4 signoff-2

The same check on the layout of revision 2 (ECO 2), inside signoff-6 and
signoff-7 with their parasitics, gave this table row for row, so it is
also the lane report of revision 2.

====================================

Written by ``make felgueiras4-check-lanes`` (``scripts/lane_arrivals.tcl``,
``scripts/lane_report.py``) inside signoff-2, the derivative's whole run
from a clean checkout of ``01a5ee2``, on its
``build/felgueiras4/flow/final/felgueiras4.def`` with the parasitics that
the same run extracted for SS and FF, each corner in a session of its own.
The table is the same, byte for byte, as the one that signoff-1 gave on the
working build. Skew is the lane's edge at its pin less its forwarded
clock's edge, earliest and latest, with the derates of the functional
constraints. The limit is the specification's ±50 ps, which every lane
meets on both edges at both corners. Against the tighter window that the
clocks' 61 ps setup and 10 ps hold uncertainty leave, a lane must lead its
clock by 11 to 40 ps. At FF every lane keeps that window on both edges
(leads from 11.9 to 39.0 ps). At SS it is missed (leads from 2.2 to
46.9 ps), as the sign-off timing check reports (signoff/pending,
``runs/felgueiras4/signoff-2.rst``).

======  =======  ============  =================  =====  =====  =========  ======
corner  antenna  pin           figure             least  most   limit      result
======  =======  ============  =================  =====  =====  =========  ======
SS      0        fwd_clk[0]    duty cycle (%)     48.9   50.9   45 to 55   pass
SS      0        dac0_lane[0]  skew at rise (ps)  -46.7  -3.4   -50 to 50  pass
SS      0        dac0_lane[0]  skew at fall (ps)  -46.4  -2.8   -50 to 50  pass
SS      0        dac0_lane[1]  skew at rise (ps)  -46.7  -3.4   -50 to 50  pass
SS      0        dac0_lane[1]  skew at fall (ps)  -46.4  -2.9   -50 to 50  pass
SS      0        dac0_lane[2]  skew at rise (ps)  -46.8  -3.5   -50 to 50  pass
SS      0        dac0_lane[2]  skew at fall (ps)  -46.4  -2.9   -50 to 50  pass
SS      0        dac0_lane[3]  skew at rise (ps)  -46.8  -3.5   -50 to 50  pass
SS      0        dac0_lane[3]  skew at fall (ps)  -46.5  -3.1   -50 to 50  pass
SS      0        dac0_lane[4]  skew at rise (ps)  -46.9  -3.6   -50 to 50  pass
SS      0        dac0_lane[4]  skew at fall (ps)  -46.5  -3.1   -50 to 50  pass
SS      0        dac0_lane[5]  skew at rise (ps)  -46.8  -3.5   -50 to 50  pass
SS      0        dac0_lane[5]  skew at fall (ps)  -46.5  -3.0   -50 to 50  pass
SS      0        dac0_lane[6]  skew at rise (ps)  -46.7  -3.4   -50 to 50  pass
SS      0        dac0_lane[6]  skew at fall (ps)  -46.4  -2.9   -50 to 50  pass
SS      0        dac0_lane[7]  skew at rise (ps)  -46.8  -3.5   -50 to 50  pass
SS      0        dac0_lane[7]  skew at fall (ps)  -46.4  -2.9   -50 to 50  pass
SS      0        dac0_frame    skew at rise (ps)  -46.7  -3.4   -50 to 50  pass
SS      0        dac0_frame    skew at fall (ps)  -46.4  -2.8   -50 to 50  pass
SS      1        fwd_clk[1]    duty cycle (%)     48.9   50.9   45 to 55   pass
SS      1        dac1_lane[0]  skew at rise (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_lane[0]  skew at fall (ps)  -45.6  -2.3   -50 to 50  pass
SS      1        dac1_lane[1]  skew at rise (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_lane[1]  skew at fall (ps)  -45.6  -2.3   -50 to 50  pass
SS      1        dac1_lane[2]  skew at rise (ps)  -45.8  -2.6   -50 to 50  pass
SS      1        dac1_lane[2]  skew at fall (ps)  -45.7  -2.4   -50 to 50  pass
SS      1        dac1_lane[3]  skew at rise (ps)  -45.8  -2.6   -50 to 50  pass
SS      1        dac1_lane[3]  skew at fall (ps)  -45.7  -2.4   -50 to 50  pass
SS      1        dac1_lane[4]  skew at rise (ps)  -45.8  -2.7   -50 to 50  pass
SS      1        dac1_lane[4]  skew at fall (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_lane[5]  skew at rise (ps)  -45.8  -2.6   -50 to 50  pass
SS      1        dac1_lane[5]  skew at fall (ps)  -45.7  -2.4   -50 to 50  pass
SS      1        dac1_lane[6]  skew at rise (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_lane[6]  skew at fall (ps)  -45.6  -2.4   -50 to 50  pass
SS      1        dac1_lane[7]  skew at rise (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_lane[7]  skew at fall (ps)  -45.6  -2.4   -50 to 50  pass
SS      1        dac1_frame    skew at rise (ps)  -45.7  -2.5   -50 to 50  pass
SS      1        dac1_frame    skew at fall (ps)  -45.6  -2.2   -50 to 50  pass
FF      0        fwd_clk[0]    duty cycle (%)     49.4   50.6   45 to 55   pass
FF      0        dac0_lane[0]  skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_lane[0]  skew at fall (ps)  -38.9  -12.1  -50 to 50  pass
FF      0        dac0_lane[1]  skew at rise (ps)  -36.6  -12.3  -50 to 50  pass
FF      0        dac0_lane[1]  skew at fall (ps)  -38.9  -12.1  -50 to 50  pass
FF      0        dac0_lane[2]  skew at rise (ps)  -36.7  -12.4  -50 to 50  pass
FF      0        dac0_lane[2]  skew at fall (ps)  -38.9  -12.2  -50 to 50  pass
FF      0        dac0_lane[3]  skew at rise (ps)  -36.7  -12.4  -50 to 50  pass
FF      0        dac0_lane[3]  skew at fall (ps)  -39.0  -12.3  -50 to 50  pass
FF      0        dac0_lane[4]  skew at rise (ps)  -36.8  -12.5  -50 to 50  pass
FF      0        dac0_lane[4]  skew at fall (ps)  -39.0  -12.4  -50 to 50  pass
FF      0        dac0_lane[5]  skew at rise (ps)  -36.7  -12.4  -50 to 50  pass
FF      0        dac0_lane[5]  skew at fall (ps)  -39.0  -12.2  -50 to 50  pass
FF      0        dac0_lane[6]  skew at rise (ps)  -36.6  -12.3  -50 to 50  pass
FF      0        dac0_lane[6]  skew at fall (ps)  -38.9  -12.1  -50 to 50  pass
FF      0        dac0_lane[7]  skew at rise (ps)  -36.7  -12.3  -50 to 50  pass
FF      0        dac0_lane[7]  skew at fall (ps)  -38.9  -12.1  -50 to 50  pass
FF      0        dac0_frame    skew at rise (ps)  -36.6  -12.2  -50 to 50  pass
FF      0        dac0_frame    skew at fall (ps)  -38.8  -12.0  -50 to 50  pass
FF      1        fwd_clk[1]    duty cycle (%)     49.4   50.6   45 to 55   pass
FF      1        dac1_lane[0]  skew at rise (ps)  -36.4  -12.1  -50 to 50  pass
FF      1        dac1_lane[0]  skew at fall (ps)  -38.7  -12.0  -50 to 50  pass
FF      1        dac1_lane[1]  skew at rise (ps)  -36.5  -12.1  -50 to 50  pass
FF      1        dac1_lane[1]  skew at fall (ps)  -38.7  -12.0  -50 to 50  pass
FF      1        dac1_lane[2]  skew at rise (ps)  -36.5  -12.2  -50 to 50  pass
FF      1        dac1_lane[2]  skew at fall (ps)  -38.8  -12.1  -50 to 50  pass
FF      1        dac1_lane[3]  skew at rise (ps)  -36.5  -12.2  -50 to 50  pass
FF      1        dac1_lane[3]  skew at fall (ps)  -38.8  -12.2  -50 to 50  pass
FF      1        dac1_lane[4]  skew at rise (ps)  -36.6  -12.3  -50 to 50  pass
FF      1        dac1_lane[4]  skew at fall (ps)  -38.8  -12.2  -50 to 50  pass
FF      1        dac1_lane[5]  skew at rise (ps)  -36.5  -12.2  -50 to 50  pass
FF      1        dac1_lane[5]  skew at fall (ps)  -38.8  -12.1  -50 to 50  pass
FF      1        dac1_lane[6]  skew at rise (ps)  -36.5  -12.1  -50 to 50  pass
FF      1        dac1_lane[6]  skew at fall (ps)  -38.7  -12.1  -50 to 50  pass
FF      1        dac1_lane[7]  skew at rise (ps)  -36.5  -12.1  -50 to 50  pass
FF      1        dac1_lane[7]  skew at fall (ps)  -38.7  -12.1  -50 to 50  pass
FF      1        dac1_frame    skew at rise (ps)  -36.4  -12.0  -50 to 50  pass
FF      1        dac1_frame    skew at fall (ps)  -38.7  -11.9  -50 to 50  pass
======  =======  ============  =================  =====  =====  =========  ======
