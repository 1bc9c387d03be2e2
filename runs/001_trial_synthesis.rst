====================================
001: trial synthesis and entry count
====================================

The first synthesis of the whole RTL, at the planned 64 tracker entries, gave 134,726 cells and 18,275
registers (commit 3185908, slow corner, LVT and RVT, registers kept one for one with the RTL). That is
64% over the planned 82,000 cells, over the machine's one-level sign-off size of about 110,000, and
14% over the 16,000 scan-flop budget. The register record put 7,616 registers in the entries of the
tracker, plus about 1,500 in its per-entry bit vectors, against 1,374 in the egress port registers,
1,153 in the ingress, 1,152 in the pass-through and 440 in each bank.

The entry count sets the size, so we synthesized the same RTL (with the filter bank as of 08:18) at
several counts:

=======  ======  =========  ============  =================
entries  cells   registers  area (um2)    WNS ideal (ps)
=======  ======  =========  ============  =================
20       81,246  11,299     56,820        not read
21       82,200  11,458     56,876        not read
24       84,894  11,935     57,288        -255.6
28       89,891  12,571     57,786        -576.2
32       92,340  13,207     58,113        -537.1
=======  ======  =========  ============  =================

Each entry costs about 930 cells and 160 registers here, on a base of about 62,600 cells. 21 entries
come nearest 82,000 cells (82,200), so TRACKER_ENTRIES is 21, in the RTL's default and in the flow
settings. The flop count (11,458) is well inside the scan budget, so the line-buffer write stage and
the request queue stay. At 21 entries the required rate is 21/150 = 0.140 requests a cycle, and a read
that lives about 145 cycles allows 21/145 = 0.145.

Area includes the 46,816 um2 of the 40 macros. Ideal slack at synthesis is not a placed figure: the
64-entry netlist reached -26.3 ps once placed (run 002).
