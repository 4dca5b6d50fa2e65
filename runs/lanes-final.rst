Lane report of the signoff-3 database
=====================================

Written by ``make check-lanes`` (``scripts/lane_arrivals.tcl``,
``scripts/lane_report.py``) inside the signoff-3 run, on its
``build/flow/final/felgueiras.def`` with the parasitics that the same run
extracted for SS and FF, each corner in a session of its own. Skew is the
lane's edge at its pin less its forwarded clock's edge, earliest and
latest, with the derates of the functional constraints. The limit is the
specification's ±50 ps, which every lane meets on both edges at both
corners. Against the tighter window that the clocks' 61 ps setup and 10 ps
hold uncertainty leave, a lane must lead its clock by 11 to 40 ps. That
window is missed at SS (leads from 0.9 to 48.0 ps) and by a fraction of a
picosecond at FF (10.7 to 39.8 ps), as the sign-off timing check reports
(signoff/pending, ``runs/signoff-3.rst``).

======  =======  ============  =================  =====  =====  =========  ======
corner  antenna  pin           figure             least  most   limit      result
======  =======  ============  =================  =====  =====  =========  ======
SS      0        fwd_clk[0]    duty cycle (%)     49.1   51.0   45 to 55   pass
SS      0        dac0_lane[0]  skew at rise (ps)  -43.3  -0.9   -50 to 50  pass
SS      0        dac0_lane[0]  skew at fall (ps)  -47.0  -4.0   -50 to 50  pass
SS      0        dac0_lane[1]  skew at rise (ps)  -43.3  -0.9   -50 to 50  pass
SS      0        dac0_lane[1]  skew at fall (ps)  -47.0  -4.0   -50 to 50  pass
SS      0        dac0_lane[2]  skew at rise (ps)  -43.3  -1.0   -50 to 50  pass
SS      0        dac0_lane[2]  skew at fall (ps)  -47.1  -4.1   -50 to 50  pass
SS      0        dac0_lane[3]  skew at rise (ps)  -43.4  -1.1   -50 to 50  pass
SS      0        dac0_lane[3]  skew at fall (ps)  -47.1  -4.1   -50 to 50  pass
SS      0        dac0_lane[4]  skew at rise (ps)  -43.4  -1.1   -50 to 50  pass
SS      0        dac0_lane[4]  skew at fall (ps)  -47.2  -4.2   -50 to 50  pass
SS      0        dac0_lane[5]  skew at rise (ps)  -43.3  -1.0   -50 to 50  pass
SS      0        dac0_lane[5]  skew at fall (ps)  -47.1  -4.1   -50 to 50  pass
SS      0        dac0_lane[6]  skew at rise (ps)  -43.3  -1.0   -50 to 50  pass
SS      0        dac0_lane[6]  skew at fall (ps)  -47.1  -4.0   -50 to 50  pass
SS      0        dac0_lane[7]  skew at rise (ps)  -43.3  -1.0   -50 to 50  pass
SS      0        dac0_lane[7]  skew at fall (ps)  -47.1  -4.0   -50 to 50  pass
SS      0        dac0_frame    skew at rise (ps)  -43.2  -0.9   -50 to 50  pass
SS      0        dac0_frame    skew at fall (ps)  -47.0  -3.9   -50 to 50  pass
SS      1        fwd_clk[1]    duty cycle (%)     49.0   51.0   45 to 55   pass
SS      1        dac1_lane[0]  skew at rise (ps)  -44.5  -1.7   -50 to 50  pass
SS      1        dac1_lane[0]  skew at fall (ps)  -47.9  -5.1   -50 to 50  pass
SS      1        dac1_lane[1]  skew at rise (ps)  -44.5  -1.8   -50 to 50  pass
SS      1        dac1_lane[1]  skew at fall (ps)  -47.9  -5.2   -50 to 50  pass
SS      1        dac1_lane[2]  skew at rise (ps)  -44.5  -1.7   -50 to 50  pass
SS      1        dac1_lane[2]  skew at fall (ps)  -47.9  -5.1   -50 to 50  pass
SS      1        dac1_lane[3]  skew at rise (ps)  -44.5  -1.7   -50 to 50  pass
SS      1        dac1_lane[3]  skew at fall (ps)  -47.9  -5.1   -50 to 50  pass
SS      1        dac1_lane[4]  skew at rise (ps)  -44.6  -1.9   -50 to 50  pass
SS      1        dac1_lane[4]  skew at fall (ps)  -48.0  -5.3   -50 to 50  pass
SS      1        dac1_lane[5]  skew at rise (ps)  -44.5  -1.8   -50 to 50  pass
SS      1        dac1_lane[5]  skew at fall (ps)  -47.9  -5.2   -50 to 50  pass
SS      1        dac1_lane[6]  skew at rise (ps)  -44.5  -1.7   -50 to 50  pass
SS      1        dac1_lane[6]  skew at fall (ps)  -47.9  -5.1   -50 to 50  pass
SS      1        dac1_lane[7]  skew at rise (ps)  -44.5  -1.7   -50 to 50  pass
SS      1        dac1_lane[7]  skew at fall (ps)  -47.9  -5.2   -50 to 50  pass
SS      1        dac1_frame    skew at rise (ps)  -44.4  -1.6   -50 to 50  pass
SS      1        dac1_frame    skew at fall (ps)  -47.8  -5.0   -50 to 50  pass
FF      0        fwd_clk[0]    duty cycle (%)     49.5   50.7   45 to 55   pass
FF      0        dac0_lane[0]  skew at rise (ps)  -35.0  -11.2  -50 to 50  pass
FF      0        dac0_lane[0]  skew at fall (ps)  -39.6  -13.1  -50 to 50  pass
FF      0        dac0_lane[1]  skew at rise (ps)  -35.0  -11.3  -50 to 50  pass
FF      0        dac0_lane[1]  skew at fall (ps)  -39.6  -13.2  -50 to 50  pass
FF      0        dac0_lane[2]  skew at rise (ps)  -35.1  -11.3  -50 to 50  pass
FF      0        dac0_lane[2]  skew at fall (ps)  -39.7  -13.3  -50 to 50  pass
FF      0        dac0_lane[3]  skew at rise (ps)  -35.1  -11.4  -50 to 50  pass
FF      0        dac0_lane[3]  skew at fall (ps)  -39.7  -13.3  -50 to 50  pass
FF      0        dac0_lane[4]  skew at rise (ps)  -35.1  -11.4  -50 to 50  pass
FF      0        dac0_lane[4]  skew at fall (ps)  -39.8  -13.4  -50 to 50  pass
FF      0        dac0_lane[5]  skew at rise (ps)  -35.1  -11.3  -50 to 50  pass
FF      0        dac0_lane[5]  skew at fall (ps)  -39.7  -13.3  -50 to 50  pass
FF      0        dac0_lane[6]  skew at rise (ps)  -35.0  -11.3  -50 to 50  pass
FF      0        dac0_lane[6]  skew at fall (ps)  -39.6  -13.2  -50 to 50  pass
FF      0        dac0_lane[7]  skew at rise (ps)  -35.0  -11.3  -50 to 50  pass
FF      0        dac0_lane[7]  skew at fall (ps)  -39.7  -13.2  -50 to 50  pass
FF      0        dac0_frame    skew at rise (ps)  -35.0  -11.2  -50 to 50  pass
FF      0        dac0_frame    skew at fall (ps)  -39.6  -13.1  -50 to 50  pass
FF      1        fwd_clk[1]    duty cycle (%)     49.5   50.7   45 to 55   pass
FF      1        dac1_lane[0]  skew at rise (ps)  -34.9  -10.7  -50 to 50  pass
FF      1        dac1_lane[0]  skew at fall (ps)  -39.5  -13.0  -50 to 50  pass
FF      1        dac1_lane[1]  skew at rise (ps)  -34.9  -10.8  -50 to 50  pass
FF      1        dac1_lane[1]  skew at fall (ps)  -39.5  -13.1  -50 to 50  pass
FF      1        dac1_lane[2]  skew at rise (ps)  -34.9  -10.7  -50 to 50  pass
FF      1        dac1_lane[2]  skew at fall (ps)  -39.5  -13.0  -50 to 50  pass
FF      1        dac1_lane[3]  skew at rise (ps)  -34.9  -10.8  -50 to 50  pass
FF      1        dac1_lane[3]  skew at fall (ps)  -39.5  -13.1  -50 to 50  pass
FF      1        dac1_lane[4]  skew at rise (ps)  -35.0  -10.9  -50 to 50  pass
FF      1        dac1_lane[4]  skew at fall (ps)  -39.6  -13.2  -50 to 50  pass
FF      1        dac1_lane[5]  skew at rise (ps)  -34.9  -10.8  -50 to 50  pass
FF      1        dac1_lane[5]  skew at fall (ps)  -39.5  -13.1  -50 to 50  pass
FF      1        dac1_lane[6]  skew at rise (ps)  -34.9  -10.7  -50 to 50  pass
FF      1        dac1_lane[6]  skew at fall (ps)  -39.4  -13.1  -50 to 50  pass
FF      1        dac1_lane[7]  skew at rise (ps)  -34.9  -10.7  -50 to 50  pass
FF      1        dac1_lane[7]  skew at fall (ps)  -39.4  -13.1  -50 to 50  pass
FF      1        dac1_frame    skew at rise (ps)  -34.8  -10.7  -50 to 50  pass
FF      1        dac1_frame    skew at fall (ps)  -39.4  -13.0  -50 to 50  pass
======  =======  ============  =================  =====  =====  =========  ======
