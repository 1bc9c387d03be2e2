=======================
Bucheon-HA integration
=======================

Bucheon-HA is placed once in each of the 64 core tiles, between the tile's
mesh stop on its west side and the tile's fabric on its east side. The tiles
above and below abut it on the north and south edges, where the vertical
mesh link passes through it. The block is flat, the top module and the
hard macro are both ``bucheon_ha``, and the die is 347.436 x 278.370 um. It
uses M1 to M7 for signals and M8 and M9 for power, and its abstract blocks
every layer over the whole die, so nothing of the chip's is routed over it.
The ports, registers and message rules are in the interface document, and
the sizes and budgets are derived in the specification.

Figures below name the run that made them, as in the runs table: layouts r5,
r9 and r11, the whole sign-off run w7 (on r9), the sign-off command's timing of
r9 alone (f9, the same reports as w7), its runs of parts on r11 (f11, s11 and
g2) and bench b1. Layout r11, with the RTL of record 010, is the current one. Slack, power and IR drop rest on the SRAMs'
typical-only views and are estimates.

Pins and edges
==============

======  ======  ==========================================================
edge    layer   pins
======  ======  ==========================================================
west    M6      ``ms_dat_out_*`` beside the north macro row and
                ``ms_dat_in_*`` beside the south row
west    M4      ``ms_req_*`` and ``ms_snp_*`` in the upper band,
                ``ms_rsp_in_*`` and ``ms_rsp_out_*`` in the lower band,
                and ``mesh_clk`` and ``mesh_rst_n`` at mid-height
north   M5      ``vl_sb_in``
north   M7      ``vl_nb_out``
south   M5      ``vl_sb_out``
south   M7      ``vl_nb_in``
east    M4      ``fab_clk``, ``fab_rst_n`` and every ``ahb_*`` port above
                mid-height, every ``scan_*`` port below it
======  ======  ==========================================================

Every ``ms_*`` input and output has its own register at the pin, so the
mesh stop sees a plain register-to-register path.

Pass-through pin order
----------------------

Bit i of ``vl_sb_in`` (north) and bit i of ``vl_sb_out`` (south) are at the
same x, and so are bit i of ``vl_nb_out`` (north) and bit i of ``vl_nb_in``
(south). ``vl_sb_out`` of a tile then meets ``vl_sb_in`` of the tile below
by abutment, and ``vl_nb_out`` meets ``vl_nb_in`` of the tile above.

The pins of each edge share the span from 4 um inside the core's west edge
to 4 um inside its east edge (x = 5.080 to 342.356 um), cut into 1,152
equal slots of 0.293 um. Southbound bit i takes slot 2i on M5 and
northbound bit i slot 2i + 1 on M7, so bit 0 is the westmost and the two
directions interleave. Each pin is then moved to the nearest track of its
layer (M5 every 0.048 um, M7 every 0.064 um). The step from one bit to the
next is therefore 0.576 um, which is 12 M5 or 9 M7 tracks, with a wider
step every few bits: 0.624 um on M5 every five or six bits, and 0.640 um on
M7 every six or seven. Northbound bit i stands 0.244 to 0.340 um east of
southbound bit i. In layout r5 the southbound bits run from x = 5.244 to
341.916 um and the northbound bits from 5.520 to 342.224 um. The pin shapes
sit on the die edge, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7.

``make views`` writes the pin order from the routed DEF to
``build/flow/handoff/pin_order.csv``, which is the reference for the chip.
After a comment line that names its generator and source, it has one row
for each bit, southbound bits 0 to 575 and then northbound bits 0 to 575:

===========  ================================================================
column       content
===========  ================================================================
direction    ``southbound`` or ``northbound``
bit          0 to 575
north_pin    ``vl_sb_in[bit]`` or ``vl_nb_out[bit]``
south_pin    ``vl_sb_out[bit]`` or ``vl_nb_in[bit]``
x_um         x of both pins' centres from the die's west edge, in um
layer        M5 (southbound) or M7 (northbound)
===========  ================================================================

The script that writes it fails when a pin is missing or on the wrong edge,
when a north pin and its south twin differ in x or layer, when a bit beyond
575 exists, or when a direction's bits are not in ascending x. It runs in
CI and in ``make own``.

Abutment and the link hold
--------------------------

Each link bit has one flop in the pass-through strip at mid-height under its
x, with about 135 um of wire to each edge. Between abutted tiles the link is
a register-to-register path through the upstream tile's output half and
the downstream tile's input half, and each half is timed against its own
tile's mean clock arrival with 500 ps outside it. With both halves at that
budget each takes at most 909 - 25 - 500 = 384 ps, so setup holds as long as
the upstream tile's mean arrival is no more than 909 - 25 - 2 x 384 = 116 ps
later than the downstream tile's.

For hold the input half assumes that the upstream output changes at the
downstream tile's mean arrival, which leaves out the upstream flop's
clock-to-output and its wire. The margin across the abutment is the sum of
the two halves' hold slacks plus the 8 ps of hold uncertainty that the chip
counts only once, less the amount by which the downstream tile's mean
arrival is later than the upstream tile's. The flow repairs hold on every
input port to 12 ps at FF on its own extraction (``INPUT_HOLD_MARGIN`` in
the flow settings, against 5 ps on other paths), so that sign-off reads at
least +6 ps on every input. Sign-off on layout r11 (f11) reads the link
inputs at FF at +20.0 ps or more (``vl_sb_in[64]``), the mesh stop inputs
at +21.8 ps and the scan inputs at +30.4 ps, where the whole run w6 on r5
read +3.5 ps on ``vl_nb_in[57]``. Every output of the block holds at least
+48.9 ps (f11). The repair costs the link's west end some setup, where the
pass-through flops are clocked early: ``vl_nb_in[7]`` was the block's worst
setup path on r9, at +16.7 ps at SS, and on r11 the link inputs keep
+37.9 ps or more, behind the R3 compare at +17.4 ps.

Clocks
======

==========  =============  ========  ===========  ==============  ==============
clock       port           period    uncertainty  insertion, SS   insertion, FF
                                     setup/hold
==========  =============  ========  ===========  ==============  ==============
mesh_clk    ``mesh_clk``   909 ps    25 / 8 ps    395.3 ps        243.5 ps
fab_clk     ``fab_clk``    4.0 ns    120 / 8 ps   152.7 ps         98.3 ps
shift       both ports     5.0 ns    150 / 8 ps   as above        as above
==========  =============  ========  ===========  ==============  ==============

Insertion delay is the mean arrival of the rising edge at the block's
registers, midway between early and late, with a BUFx2_ASAP7_75t_R driving
the clock port (s11 on layout r11). The ``mesh_clk`` tree starts at the die
centre, fed from the west pin, and holds the port registers within 20.5 ps
of its mean arrival (s11, 22.3 ps by the flow's own count in r11, against
30 ps allowed). ``fab_clk`` has a small tree of its own at the east end.
The Liberty views give the trees as clock tree path tables from the pin,
without the driver, and the chip's tree balances the neighbouring tiles and
the mesh stop against them.

``mesh_clk`` and ``fab_clk`` are asynchronous, and every crossing between
them is inside the block. No divided or generated clock enters it. In shift
mode both clock ports are driven from the one tester clock, in phase.

Resets
======

==============  ======================  ========================  ==============
reset           asserted                released                  held at least
==============  ======================  ========================  ==============
``mesh_rst_n``  asynchronously, at any  at any time, through a    64 ns, 71 mesh
                time                    two-flop synchronizer on  cycles
                                        ``mesh_clk``
``fab_rst_n``   in step with            in step with ``fab_clk``  64 ns, 16 fab
                ``fab_clk``                                       cycles
==============  ======================  ========================  ==============

Both are active low, ``mesh_rst_n`` on the west edge and ``fab_rst_n`` on
the east edge. The mesh domain leaves reset at the second ``mesh_clk``
edge after ``mesh_rst_n`` rises. ``fab_rst_n`` is the AHB-Lite HRESETn and
is timed like the AHB-Lite inputs, so a transfer may start in the first
cycle after it. Both clocks must run during a reset, because every flop but
the two of the reset synchronizer resets synchronously. The 64 ns is four
times the longest thing a reset must clear, which is the fabric side seeing
a mesh reset through its own synchronizer and ending a waiting access
(16 ns), as the specification derives under Resets. The two resets may come
in any order and may overlap.

``mesh_rst_n`` must be the mesh-wide reset, so that the mesh stop and the
cores' caches are reset with the slice. After it the slice clears its
filter in about 260 mesh cycles and then returns its first credits, and the
mesh stop returns its own first credits only after it has seen one of
those. A fabric reset alone does not disturb mesh traffic. A mesh reset
alone leaves the fabric-side registers as they are, and AHB-Lite accesses
to the mesh-side registers (STATUS to BIST_CYCLES) end with ERROR until the
fabric side sees the mesh domain out of reset. The pass-through has no
reset and runs through both.

Port budgets
============

Every budget is an input or output delay outside the block, counted from the
mean clock arrival at the block's registers once the tree is built (the
constraints name the register clock pin nearest that mean as the reference).
The minimum delay is 0 on every port. Drivers and loads are those that the
constraints and sign-off assume at the pins.

==========================  ========  ==============  ==============  ==============
interface                   clock     func and mbist  shift           driver, load
==========================  ========  ==============  ==============  ==============
``ms_*``                    mesh_clk  360 ps          360 ps          BUFx2, 2.0 fF
``vl_*``                    mesh_clk  500 ps          500 ps          BUFx2, 2.0 fF
``ahb_*``, ``fab_rst_n``    fab_clk   1.8 ns          1.8 ns          BUFx2, 4.0 fF
``scan_in``, ``scan_out``   mesh_clk  180 ps          2.5 ns          BUFx2, 2.0 fF
``scan_en``                 none      held at 0       held at 1       BUFx2
``mesh_rst_n``              none      asynchronous    asynchronous    BUFx2
==========================  ========  ==============  ==============  ==============

BUFx2 is BUFx2_ASAP7_75t_R, which also drives both clock ports. Each budget
applies to inputs and outputs alike. In shift mode the clocks run at 5 ns
and the other budgets stay as in the functional mode, while the scan ports
get 2.5 ns each way, half the shift period, as the specification derives.
Every scan chain starts and ends on a ``mesh_clk`` flop, so the scan ports
belong to ``mesh_clk``. ``scan_en`` is held by case analysis in every mode
and is timed in none, so the chip's test controller must change it only
while the clocks are stopped, or time it itself.
``mesh_rst_n`` has no input delay. Its wire to the reset synchronizer is
bounded to one mesh period, and its release, which reaches only the
synchronizer's asynchronous clear, has no hold check.

Credits and configuration
=========================

The slice grants 4 request, 4 response-in and 4 data-in credits. The mesh
stop may grant up to 15 on each of the slice's three output channels. The
throughput of the specification holds at 21 entries while the mesh stop's
part of each credit loop on the snoop and response-in channels takes at
most 10 cycles. The testbench's sustained run measures it with both loops
at exactly 10 cycles, at 1.029 times the required rate (run g3 of the runs
table). The same run with 12-cycle loops reaches only 0.970. The
response-in flits needed grow with TRACKER_ENTRIES, so this bound shrinks
as TRACKER_ENTRIES grows.

After both resets, software writes SLICE_ID (0x008) with the tile's slice
number, which must match the mesh's address hash, MEM_NODE (0x00C) with the
memory controller's node ID if it is not the reset value 64, SCRUB (0x010)
if scrubbing is wanted, and last CTRL (0x004) with ENABLE = 1, so that the
slice starts with the other fields in place. Request credits start once
ENABLE has reached the mesh domain and the filter is clear (STATUS bit 0).
After a mesh reset alone the slice copies every field from the register
file again by itself. After a fabric reset alone the register file is back
at its reset values while the mesh domain runs on its copy, so software
repeats the whole sequence, and a later mesh reset then finds the register
file set.

MBIST
=====

A BIST run tests all 40 macros at speed with March C- and two backgrounds
in 5,123 mesh cycles (bench b1), and the filter is cleared after it, about
5,380 cycles in all. It is started over AHB-Lite while the slice is
disabled and idle, after a mesh reset and before the first request, because
a run overwrites the filter. Scrubbing may stay on, because an allowed
start waits for the scrubs in flight. A run is refused once the filter has
looked up a request, so a later test needs the cores to give up their lines
and a mesh reset first. The BIST registers, the start sequence, the macro index
with instance names, the outcome of resets and traffic during a run and a
worked example are in the interface document, section Memory BIST. The
BIST mode's constraints time the run at speed, and the whole run w7 on r9
and f11 on r11 passed them at SS and FF (estimates).

Scan
====

The block has 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after placement. Every one of the 11,775 scan flops is
on a chain, and the chains hold 490 or 491 flops (layout r5) against 700
allowed. The two flops of the mesh reset synchronizer have an asynchronous
clear and stay off the chains. Chains 21 and 22 pass through the 129
``fab_clk`` flops (29 and 100 of them) between two lockup latches each, so
the block has 4 lockup latches (DLLx1, named ``scan_lockup_*``). A latch
holds the bit of the flop before it for half a shift period, and the
lockup latches are the only cells that launch on a falling edge. Every scan
flop drives the chain from its inverted output, so a bit inverts at each
flop that it passes, and the chains of 491 flops invert from ``scan_in`` to
``scan_out`` while those of 490 do not.

In shift mode ``scan_en`` is 1 for the whole load and unload, both clock
ports are driven in phase from one 200 MHz tester clock, and both resets
are held inactive. The shift constraints time the lockup latches like any
other path, hold included, with 150 ps of setup and 8 ps of hold
uncertainty. The chain order goes with the netlist.

Power
=====

The block's grid ends in M9 straps that run the full height of the die in
VDD and VSS pairs, 3 um wide and 1 um apart, every 10.368 um, with the first
VDD strap centred at x = 2.212 um and each VSS strap 4 um east of its VDD
strap. M8 carries the block's own ties over the whole die, the register
files included, so the chip's grid joins the block on M9 or above only.

The static IR drop is judged with ideal supplies at feed points on the M9
straps, where the chip grid's bumps are assumed to lie: a 50 um
checkerboard with VDD from (25, 25) um and VSS from (50, 50) um, each point
moved to the nearest strap of its net. That gives 42 VDD points (x = 22.948
to 323.620 um, y = 25 to 275 um) and 30 VSS points (x = 47.684 to 296.516
um, y = 50 to 250 um), which the sign-off configuration lists in its power
section.

Drops add between the levels of the hierarchy, so the chip's IR-drop limit
is shared out. The block's share is 3% per rail, 18.9 mV of the 0.63 V at
the slow corner, and the chip's grid above the feed points must fit into
the rest. With the workload's power (253.4 mW, of which 218.6 mW in the
macros, f11) the block's own drop is 13.8 mV on VDD and 18.2 mV on VSS
(s11 on r11, estimates). The sign-off report gives these as 1.97% and 2.60%
of its 0.70 V analysis supply, which are 2.2% and 2.9% of 0.63 V.

Hand-off views
==============

``make views`` builds every view from the routed database into
``build/flow/handoff/`` and then checks that each is there and that the
abstract's pins match the routed ports.

============  =================================================================
view          content
============  =================================================================
GDS           merged layout of the block
LEF           abstract with every pin, its layer and position (3,936 pins in
              r5), power pins on the M9 straps, and every layer in use
              blocked over the whole die
Liberty       timing model of the functional mode at SS (0.63 V, 100 C) and
              at FF, each corner written in a session of its own, since with
              both corners loaded the fast model gets the slow corner's
              clock-to-output
netlist       routed Verilog netlist, flat, with the scan chains stitched
SPEF          extracted parasitics with coupling, one file for SS and one for
              FF, which hold the same values because the platform has one
              set of extraction rules. It is the flow's extraction, which
              counts no via resistance (see What the chip must time flat)
SDC           one file for each of the func, mbist and shift modes. Each
              stands alone, with no source line, and gives every port delay
              against a named register clock pin of the routed block, the
              one nearest the mean clock arrival
pin order     ``pin_order.csv``, the x, layer and bit of every pass-through
              pin (see Pass-through pin order)
chain order   ``chain_order.csv``, with the columns chain, position, instance
              and clock, position 0 being next to ``scan_in``
============  =================================================================

What the Liberty model leaves out
---------------------------------

The model is written from the functional constraints read without their
``set_driving_cell`` lines. That leaves out the following.

* The BIST and shift modes. The BIST mode differs from the functional one
  only inside the block (the BIST select registers), so its port arcs are
  the functional ones. The shift mode, with its 5 ns clocks and 2.5 ns scan
  port budgets, is not in the model at all.
* The port drivers. The model would otherwise count each port's driver
  into its arcs, the clock ports' into every arc, and the chip's timing
  adds the real driver again. The arcs start from an ideal edge at the pin.
* The block's OCV derate on the delay arcs. The setup and hold arcs of the
  inputs are computed with the block's derate (5% on cells and wires, 10%
  on the SRAMs' arcs). Without it the FF hold arc of ``vl_nb_in[57]`` is
  12.7 ps smaller on layout r5. The clock-to-output arcs and the clock tree
  path tables carry no derate, so the chip's own cell-delay derate applies
  to them as to any cell, and no check derate should be added for the
  model.
* Exceptions given with ``-through`` or ``-to``. In the functional
  constraints these are the four between the clocks: a 909 ps maximum
  delay and no hold check, from ``mesh_clk`` to ``fab_clk`` and back. No
  port reaches a register of the other clock (every arc of ``ahb_*`` and
  ``fab_rst_n`` refers to ``fab_clk``, every other arc to ``mesh_clk``), so
  no arc of the model changes. The two exceptions on ``mesh_rst_n`` are
  given with ``-from`` and stay, so the model has a setup arc from it to
  ``mesh_clk`` (the synchronizer's recovery check) and no hold arc.
* ``scan_en``, which is held at 0 and has no arcs.

What the chip must time flat
----------------------------

* The vertical link between abutted tiles, hold first, with each tile's
  netlist and SPEF at FF. Hold inside a block has read 4 to 6 ps worse in
  flat timing at a top than in the block alone. The link inputs keep at
  least +20.0 ps at FF in the block's sign-off (f11), which covers that,
  but the margin across an abutment also depends on the two tiles' clock
  arrivals (see Abutment and the link hold).
* The block's parasitics as sign-off extracts them. The hand-off SPEF is
  the flow's extraction, which counts no via resistance and reads long
  wires lighter than sign-off's extraction with the kit's rules. On layout
  r9 the block's worst setup path (``vl_nb_in[7]`` at SS) read 8.4 ps
  slower with sign-off's parasitics than with the SPEF, the same SDC and
  the same timer (record 008). A chip that extracts the block from its GDS
  or DEF with the kit's rules sees sign-off's figures; one that reads the
  SPEF should keep that much margin on the block's long port wires.
* Scan shift, from the shift constraints with the netlist and SPEF, since
  the model has no shift mode. That covers the scan ports at 200 MHz and
  both clock ports fed in phase.
* The balance of the chip's ``mesh_clk`` tree between neighbouring tiles,
  which sets the link margins above, and between each tile and its mesh
  stop's registers for the ``ms_*`` budgets.
