r11: tile placement density
===========================

The routed tile of r08 leaves about the south sixth of its core empty, so the rest is
placed well above the 58% utilization. The placer packs to its density target of 0.66,
while the cells fill only 0.47 of the free area (GPL-1004), and the bit-column registers
and all the pins are at the north edge, so the logic gathers under them. We placed and
routed the tile at three density targets to see whether spreading the logic gains slack,
wire length or power. Sources: commit 2456868, tile flow from synthesis to the final
database, four threads each, everything else as committed.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - HPWL after global placement (um)
     - Routed wire (um)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Power, SS (mW)
   * - 0.66 (as committed)
     - 106,743
     - 123,188
     - +33.9
     - +11.0
     - 38.2
   * - 0.58
     - 111,735
     - 126,897
     - +26.1
     - +11.5
     - 35.7
   * - 0.52
     - 116,883
     - 130,286
     - +28.8
     - +11.7
     - 35.1

Slack and power are the flow's own final report (``6_finish.rpt``), with its default
activity, so the power column compares the runs but is not the sign-off figure. The
committed setting gives the most setup slack and the shortest wire. Spreading cost 5 to
8 ps of setup and 3 to 6% of wire, because every operand and result travels between the
north columns and the FMA pipes, and a pipe pulled south lengthens both legs. The lower
power at the lower targets comes from less upsizing in repair, about 7%. The tile's
static drop is 0.18% of a 0.5% budget (r08), so spreading has nothing there to gain.

We keep 0.66. The empty band is not wasted in the top's floorplan either, since the
tile's outline is set by its 32 columns and by the 58% utilization target, not by the
placed density. Regions for each fma32 pipe were not tried.

The run at 0.66 reproduced r08's database exactly (same checksum of ``6_final.odb``),
which shows that the SDC's comment changes in 9ad10ad do not move the layout.
