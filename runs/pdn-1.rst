pdn-1: M7 straps in the power grid
==================================

Sign-off on the routed three-slot layout (87.2 mW at the typical corner, 50 um
bump array) read 2.69% of static drop on VDD and 2.66% on VSS, against a limit
of 2%. The average drop was about 1%, so the whole grid was short of metal.

Cause
-----

M6 and M8 both run horizontally, and the grid had no M7 straps. The M6 to M8
connection therefore found the two layers only where straps happened to
overlap, 11 places across the die, and built die-wide via arrays there
(``via6_7_262170_288_4_814_322_78``, 262 um long). All current from the bumps
reached the M5/M6 mesh through those few rows. The same arrays caused both
DRC rules:

* M7.W.2 (11 markers at x = 132.16 um, the middle of each array): the M7
  landing of the M6 to M8 via stack is 262 um wide, and M7 allows 0.64 um.
* V6.S.1-2-3 (4,724 markers): the arrays use the wide power via (288 nm cuts),
  whose columns stood 34 nm apart. The single ``-cut_pitch 0.078`` did not
  reach that rule.

Fix
---

M7 now carries 0.544 um straps at a 12.5 um pitch, joined to M6 and M8 at
every crossing, and the direct M6 to M8 connection is gone. The M6 to M7 vias
use ``-cut_pitch {0.34 0.08}``, which gives 3 rows by 2 columns of 32 nm cuts
with 308 nm and 48 nm spacing (``via6_7_544_288_3_2_340_80``). The M7 to M8
vias keep 46 nm spacing. No M7 shape is wider than 0.544 um, the widest entry
of the M7 width table.

The drop was computed by rebuilding the grid on a copy of the sign-off
database and running analyze_power_grid with sign-off's layer resistances,
its instance powers (the power report plus the macro powers of the limits
file) and the bump points that ``scripts/bump_sources.py`` writes for the new
grid. On the old grid this reproduced sign-off exactly (VDD 2.69%, 18.8 mV).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - no M7 straps (sign-off)
     - 2.69%
     - 2.66%
   * - M7 at 25 um
     - 1.46%
     - 1.95%
   * - M7 at 20 um
     - not run
     - 1.83%
   * - M7 at 15 um
     - not run
     - 1.77%
   * - M7 at 12.5 um (chosen)
     - 1.16% (8.1 mV)
     - 1.71% (11.9 mV)

VSS is the worse rail because its first bump row lies 37.5 um from the south
edge. The worst VSS point with M7 at 25 um was a clock buffer at
(92.2, 25.4).

Open points
-----------

* Signal routing room was not checked by a global route. The M7 straps take
  about a tenth of the M7 tracks.
* The DRC rules were checked on the generated via definitions only, not by
  the sign-off deck.
* ``PDN_M7_*`` is new and is not in the floorplan stage's list of settings,
  so changing it alone does not rerun the floorplan.
* M9 is unchanged, so ``scripts/bump_sources.py`` needs no change. Its output
  must be written again from the final DEF after the rebuild.
