===================================
002: first placement at full size
===================================

The first floorplan, power grid, scan swap and timing-driven placement of the 64-entry netlist
(commit b978519 flow, RTL as of 08:20) ran in about 70 s on 8 threads. Die 361.584 x 289.710 um, core
359.424 x 287.550 um at 62.0% starting utilization and 1.25:1, macro pairs with 7.96 um between pin
edges, 63.7% after placement, SLVT at 24.4% of cells.

.. image:: img/p1_place_64.png
   :width: 600

Worst paths at SS in func (mbist the same):

.. code-block:: text

   mode func, corner SS, 6_place.odb
   worst slack max -26.34
   tns max -3352.65
   worst slack min -6.65
   Startpoint: u_bank2.g_quad[0].u_tag.u_macro
   Endpoint: u_bank2.r4_way[1]$_DFFE_PP_

All five worst endpoints are the R3 compare and victim registers of banks 2 and 3, fed by a tag
macro's read data (240 ps with the 10% derate on the typical-only view, so an estimate) through 24
cell levels. The placed WNS is inside the 45 ps bound for this stage, but the netlist is over size:
18,295 flops left 23 of the 24 scan chains at 790 flops. Run 001 brings the entry count to 21.
Congestion after global placement: 31.6% overall, M6 worst at 36.6%, 137 cell edges short of tracks,
with the worst spot (146%) at the south-east macro row. Hold before the clock tree is -6.7 ps and was
not repaired at this stage.
