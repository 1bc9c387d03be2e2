=======================
Bucheon-HA integration
=======================

Bucheon-HA is placed once in each of the 64 core tiles, between the tile's
mesh stop on its west side and the tile's fabric on its east side. The tiles
above and below abut it on the north and south edges, where the vertical
mesh link passes through it. The block is flat, the top module and the
hard macro are both ``bucheon_ha``, and it uses M1 to M7 for signals and M8
and M9 for power, so nothing of the chip's can be routed over it. The ports,
registers and message rules are in the interface document, and the sizes in
the specification.

Pins and edges
==============

==========  ===============================================================
edge        pins
==========  ===============================================================
west        every ``ms_*`` port, ``mesh_clk`` and ``mesh_rst_n``, on M4 in
            the band and M6 beside the macro rows
north       ``vl_sb_in`` on M5 and ``vl_nb_out`` on M7
south       ``vl_sb_out`` on M5 and ``vl_nb_in`` on M7
east        every ``ahb_*`` port, ``fab_clk``, ``fab_rst_n`` and every
            ``scan_*`` port, on M4 in the band
==========  ===============================================================

Every ``ms_*`` input and output is registered right at the pin inside the
block, so the mesh stop sees a plain register-to-register path.

Pass-through alignment
----------------------

Bit i of ``vl_sb_in`` (north) and bit i of ``vl_sb_out`` (south) are at the
same x, and so are bit i of ``vl_nb_out`` (north) and bit i of ``vl_nb_in``
(south). Southbound bits are on M5 and northbound bits on M7, and northbound
bit i stands 0.244 to 0.340 um east of southbound bit i. The bits are spread evenly
along the edge and put on the layer's tracks, so the step is 0.576 um with a
wider one (0.624 um on M5, 0.640 um on M7) every five to eight bits. Bit 0 is
the westmost. Connecting ``vl_sb_out`` of one tile
to ``vl_sb_in`` of the tile below, and ``vl_nb_out`` to ``vl_nb_in`` of the
tile above, is then done by abutment. The pin order file written from the
routed design gives each bit's x and layer and is the reference. Each
direction has exactly one register stage inside the block, with no reset and
no enable.

Clocks
======

=========  ==============  ========  ================  ====================
clock      port            period    uncertainty       port budgets
                                     (setup / hold)
=========  ==============  ========  ================  ====================
mesh_clk   ``mesh_clk``    909 ps    25 / 8 ps         ``ms_*`` 360 ps,
                                                       ``vl_*`` 500 ps
fab_clk    ``fab_clk``     4.0 ns    120 / 8 ps        ``ahb_*`` 1.8 ns
shift      both ports      5.0 ns    150 / 8 ps
=========  ==============  ========  ================  ====================

``mesh_clk`` and ``fab_clk`` are asynchronous, and every crossing between
them is inside the block. Port budgets are input and output delays counted
from the mean clock arrival at the block's port registers, which the block's
own tree holds within 30 ps of each other. The Liberty view gives the
insertion delay of that mean arrival, and the chip's tree has to balance the
neighbouring tiles' registers against it. No divided or generated clock
enters the block.

Resets
======

``mesh_rst_n`` may be asserted at any time and released at any time, since
the block synchronizes its release. It must be the mesh-wide reset, so the
mesh stop and the cores' caches are reset together with the slice.
``fab_rst_n`` is the AHB-Lite HRESETn and must be released in step with
``fab_clk``. Each reset must be held for at least 64 ns. The two may come in
any order and may overlap.

After the mesh reset the slice clears its filter (about 260 mesh cycles) and
then returns its first credits. The mesh stop must return its own first
credits to the slice only after it has seen one of those credit pulses,
which is what tells it that the slice has left reset. A fabric reset alone
does not disturb mesh traffic. A mesh reset alone leaves the fabric-side
registers as they are, and AHB-Lite accesses to mesh-side registers (offset
0x020 and above) end with ERROR until the fabric side sees the mesh domain
out of reset, including an access that the reset cuts.

Credits
=======

The slice grants 4 request, 4 response-in and 4 data-in credits. The mesh
stop may grant up to 15 on each of the slice's three output channels. The
throughput estimate in the specification assumes that the mesh stop's part
of each credit loop on the snoop and response-in channels takes at most
about 11 cycles.

Configuration
=============

After both resets, software programs the slice in this order:

#. Write SLICE_ID (0x008) with the tile's slice number, which must match the
   mesh's address hash.
#. Write MEM_NODE (0x00C) with the node ID of the memory controller, if not
   the reset value 64.
#. Optionally write SCRUB (0x010) with the scrub interval in mesh cycles.
#. Write CTRL (0x004) with ENABLE = 1.

Each write is copied into the mesh domain with the other fields written
since the last copy. ENABLE comes last, so that the slice starts with the
other fields in place. Request credits start once
ENABLE has arrived there and the filter is clear (STATUS bit 0). After a
mesh reset alone the slice copies every field from the register file again
by itself. After a fabric reset alone the register file is back at its
reset values while the mesh domain keeps running on its copy, which no
write changes beyond the field written. Software should then repeat the
whole sequence, so that a later mesh reset finds the register file set.

MBIST
=====

MBIST tests all 40 macros at speed with March C- and two backgrounds in a
little over 5,100 mesh cycles, followed by a filter clear.

#. Write CTRL with ENABLE = 0.
#. Read STATUS (0x020) until bit 1 (slice idle) is set.
#. Write BIST_CTRL (0x040) with bit 0 set.
#. Read BIST_STATUS (0x044). If bit 2 (refused) is set the slice was not
   idle or not disabled, so go back to step 2. Otherwise wait until bit 0
   (done) is set.
#. Read BIST_STATUS bit 3 (any fail), BIST_FAIL_LO (0x048) and BIST_FAIL_HI
   (0x04C) for the fail bit of each macro, and BIST_CYCLES (0x050). The
   macro index and instance paths are in the interface document.
#. Wait for STATUS bit 0 (filter ready) and write CTRL with ENABLE = 1.

Requests that the mesh stop sends during the run on credits it already holds
wait in the slice's queue and are served afterwards.

Scan
====

The block has 24 scan chains of at most 700 flops, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after placement. Chains that pass from
the ``mesh_clk`` tree to the ``fab_clk`` tree have a lockup latch there. In
shift mode ``scan_en`` is 1 and both clock ports are driven at 200 MHz from
the same tester clock, with both resets held inactive. ``scan_en`` must be 0
in the functional and MBIST modes. The chain order is handed over with the
netlist.

Power
=====

The block's grid ends in M8 and M9 straps. The chip grid connects to the M9
straps at feed points with a 50 um pitch, which is where the block's static
IR drop is judged. The block keeps its own drop within 3% per rail, and the
chip's grid above those points has its own share of the total. The macros
take 70.4 mW all active, and the cells add their workload power.

The M9 straps run the full height of the die in VDD and VSS pairs, 3 um wide
and 1 um apart, every 10.368 um; the first VDD strap is centred at
x = 2.212 um. M8 is used by the block's own ties over the whole die, the
register files included, so the chip grid joins the block on M9 or above
only. The feed points that the drop figures assume are listed in the sign-off
configuration's power section. With them the block's drop is 2.04% on VDD and
2.48% on VSS (run w6 in the runs table, an estimate on the specification's
macro powers).

Hand-off views
==============

The Makefile builds every view from the routed database.

============  ==============================================================
view          content
============  ==============================================================
GDS           merged layout of the block
LEF           abstract with pins, their layers and positions, and blockages
Liberty       timing model at SS (0.63 V, 100 C) and FF, for hold
netlist       routed Verilog netlist with scan chains stitched
SPEF          extracted parasitics with couplings, one file for SS and one
              for FF, which hold the same values because ASAP7 has one set
              of extraction rules
SDC           ``func``, ``mbist`` and ``shift`` mode constraints
pin order     x, layer and bit of every pass-through pin
chain order   flops of each scan chain
============  ==============================================================

The block's thinnest hold slack is on the link inputs, from ``vl_nb_in`` and
``vl_sb_in`` to their pass-through registers: +3.5 ps at FF in the whole run
w6 of the runs table (an estimate, like all slack here). Between abutted tiles
that path is a short wire from one tile's output register to the next tile's
input register, so its hold margin is mostly the skew between the two tiles'
trees. Hold inside a block can read a few picoseconds worse in flat timing at
the top than in the block alone, so the top should time these links flat.
