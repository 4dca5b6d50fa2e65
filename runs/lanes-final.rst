Lane report of the signed-off database
======================================

Written by ``make check-lanes`` (``scripts/lane_arrivals.tcl``, ``scripts/lane_report.py``) on
``build/flow/final/felgueiras.def`` with the parasitics that the sign-off run
signoff-2 extracted for SS and FF, each corner in a session of its own. Skew
is the lane's edge at its pin less its forwarded clock's edge, earliest and
latest, with the derates of the functional constraints. The limit is the
specification's +-50 ps; the tighter 11 to 40 ps window that the timing
uncertainty leaves is judged by the sign-off timing check, where the lanes
stay open (signoff/pending).

::

    make check-lanes CHECK_SPEF_SS=SS.spef CHECK_SPEF_FF=FF.spef LANE_TABLE=runs/lanes-final.rst

======  =======  ============  =================  =====  =====  =========  ======
corner  antenna  pin           figure             least  most   limit      result
======  =======  ============  =================  =====  =====  =========  ======
SS      0        fwd_clk[0]    duty cycle (%)     49.0   51.0   45 to 55   pass
SS      0        dac0_lane[0]  skew at rise (ps)  -44.4  -2.2   -50 to 50  pass
SS      0        dac0_lane[0]  skew at fall (ps)  -47.3  -3.6   -50 to 50  pass
SS      0        dac0_lane[1]  skew at rise (ps)  -44.4  -2.2   -50 to 50  pass
SS      0        dac0_lane[1]  skew at fall (ps)  -47.3  -3.6   -50 to 50  pass
SS      0        dac0_lane[2]  skew at rise (ps)  -44.5  -2.4   -50 to 50  pass
SS      0        dac0_lane[2]  skew at fall (ps)  -47.4  -3.8   -50 to 50  pass
SS      0        dac0_lane[3]  skew at rise (ps)  -44.6  -2.5   -50 to 50  pass
SS      0        dac0_lane[3]  skew at fall (ps)  -47.5  -3.9   -50 to 50  pass
SS      0        dac0_lane[4]  skew at rise (ps)  -44.6  -2.5   -50 to 50  pass
SS      0        dac0_lane[4]  skew at fall (ps)  -47.5  -4.0   -50 to 50  pass
SS      0        dac0_lane[5]  skew at rise (ps)  -44.6  -2.5   -50 to 50  pass
SS      0        dac0_lane[5]  skew at fall (ps)  -47.5  -3.9   -50 to 50  pass
SS      0        dac0_lane[6]  skew at rise (ps)  -44.6  -2.4   -50 to 50  pass
SS      0        dac0_lane[6]  skew at fall (ps)  -47.5  -3.9   -50 to 50  pass
SS      0        dac0_lane[7]  skew at rise (ps)  -44.6  -2.4   -50 to 50  pass
SS      0        dac0_lane[7]  skew at fall (ps)  -47.4  -3.9   -50 to 50  pass
SS      0        dac0_frame    skew at rise (ps)  -44.4  -2.1   -50 to 50  pass
SS      0        dac0_frame    skew at fall (ps)  -47.3  -3.5   -50 to 50  pass
SS      1        fwd_clk[1]    duty cycle (%)     49.1   51.0   45 to 55   pass
SS      1        dac1_lane[0]  skew at rise (ps)  -42.3  -0.3   -50 to 50  pass
SS      1        dac1_lane[0]  skew at fall (ps)  -45.3  -1.8   -50 to 50  pass
SS      1        dac1_lane[1]  skew at rise (ps)  -42.4  -0.3   -50 to 50  pass
SS      1        dac1_lane[1]  skew at fall (ps)  -45.3  -1.9   -50 to 50  pass
SS      1        dac1_lane[2]  skew at rise (ps)  -42.4  -0.5   -50 to 50  pass
SS      1        dac1_lane[2]  skew at fall (ps)  -45.4  -2.1   -50 to 50  pass
SS      1        dac1_lane[3]  skew at rise (ps)  -42.5  -0.6   -50 to 50  pass
SS      1        dac1_lane[3]  skew at fall (ps)  -45.5  -2.2   -50 to 50  pass
SS      1        dac1_lane[4]  skew at rise (ps)  -42.6  -0.8   -50 to 50  pass
SS      1        dac1_lane[4]  skew at fall (ps)  -45.6  -2.3   -50 to 50  pass
SS      1        dac1_lane[5]  skew at rise (ps)  -42.6  -0.7   -50 to 50  pass
SS      1        dac1_lane[5]  skew at fall (ps)  -45.6  -2.2   -50 to 50  pass
SS      1        dac1_lane[6]  skew at rise (ps)  -42.5  -0.6   -50 to 50  pass
SS      1        dac1_lane[6]  skew at fall (ps)  -45.5  -2.1   -50 to 50  pass
SS      1        dac1_lane[7]  skew at rise (ps)  -42.5  -0.5   -50 to 50  pass
SS      1        dac1_lane[7]  skew at fall (ps)  -45.5  -2.0   -50 to 50  pass
SS      1        dac1_frame    skew at rise (ps)  -42.3  -0.3   -50 to 50  pass
SS      1        dac1_frame    skew at fall (ps)  -45.3  -1.8   -50 to 50  pass
FF      0        fwd_clk[0]    duty cycle (%)     49.5   50.6   45 to 55   pass
FF      0        dac0_lane[0]  skew at rise (ps)  -34.3  -10.9  -50 to 50  pass
FF      0        dac0_lane[0]  skew at fall (ps)  -38.3  -11.8  -50 to 50  pass
FF      0        dac0_lane[1]  skew at rise (ps)  -34.3  -10.9  -50 to 50  pass
FF      0        dac0_lane[1]  skew at fall (ps)  -38.3  -11.9  -50 to 50  pass
FF      0        dac0_lane[2]  skew at rise (ps)  -34.4  -11.1  -50 to 50  pass
FF      0        dac0_lane[2]  skew at fall (ps)  -38.4  -12.1  -50 to 50  pass
FF      0        dac0_lane[3]  skew at rise (ps)  -34.5  -11.3  -50 to 50  pass
FF      0        dac0_lane[3]  skew at fall (ps)  -38.6  -12.3  -50 to 50  pass
FF      0        dac0_lane[4]  skew at rise (ps)  -34.6  -11.3  -50 to 50  pass
FF      0        dac0_lane[4]  skew at fall (ps)  -38.6  -12.4  -50 to 50  pass
FF      0        dac0_lane[5]  skew at rise (ps)  -34.5  -11.2  -50 to 50  pass
FF      0        dac0_lane[5]  skew at fall (ps)  -38.5  -12.3  -50 to 50  pass
FF      0        dac0_lane[6]  skew at rise (ps)  -34.5  -11.1  -50 to 50  pass
FF      0        dac0_lane[6]  skew at fall (ps)  -38.5  -12.2  -50 to 50  pass
FF      0        dac0_lane[7]  skew at rise (ps)  -34.4  -11.1  -50 to 50  pass
FF      0        dac0_lane[7]  skew at fall (ps)  -38.5  -12.1  -50 to 50  pass
FF      0        dac0_frame    skew at rise (ps)  -34.2  -10.8  -50 to 50  pass
FF      0        dac0_frame    skew at fall (ps)  -38.3  -11.7  -50 to 50  pass
FF      1        fwd_clk[1]    duty cycle (%)     49.5   50.6   45 to 55   pass
FF      1        dac1_lane[0]  skew at rise (ps)  -32.3  -9.1   -50 to 50  pass
FF      1        dac1_lane[0]  skew at fall (ps)  -36.4  -10.2  -50 to 50  pass
FF      1        dac1_lane[1]  skew at rise (ps)  -32.4  -9.2   -50 to 50  pass
FF      1        dac1_lane[1]  skew at fall (ps)  -36.4  -10.3  -50 to 50  pass
FF      1        dac1_lane[2]  skew at rise (ps)  -32.5  -9.3   -50 to 50  pass
FF      1        dac1_lane[2]  skew at fall (ps)  -36.5  -10.4  -50 to 50  pass
FF      1        dac1_lane[3]  skew at rise (ps)  -32.6  -9.5   -50 to 50  pass
FF      1        dac1_lane[3]  skew at fall (ps)  -36.7  -10.6  -50 to 50  pass
FF      1        dac1_lane[4]  skew at rise (ps)  -32.7  -9.7   -50 to 50  pass
FF      1        dac1_lane[4]  skew at fall (ps)  -36.8  -10.7  -50 to 50  pass
FF      1        dac1_lane[5]  skew at rise (ps)  -32.7  -9.5   -50 to 50  pass
FF      1        dac1_lane[5]  skew at fall (ps)  -36.7  -10.6  -50 to 50  pass
FF      1        dac1_lane[6]  skew at rise (ps)  -32.6  -9.4   -50 to 50  pass
FF      1        dac1_lane[6]  skew at fall (ps)  -36.6  -10.5  -50 to 50  pass
FF      1        dac1_lane[7]  skew at rise (ps)  -32.5  -9.4   -50 to 50  pass
FF      1        dac1_lane[7]  skew at fall (ps)  -36.6  -10.3  -50 to 50  pass
FF      1        dac1_frame    skew at rise (ps)  -32.3  -9.1   -50 to 50  pass
FF      1        dac1_frame    skew at fall (ps)  -36.4  -10.1  -50 to 50  pass
======  =======  ============  =================  =====  =====  =========  ======
