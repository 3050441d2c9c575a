Global-route overflow between the metadata flanks
=================================================

Runs ``flow-11`` and ``flow-12`` (see the scan clock tree record), and ``ovf-4``, one attempt on flow-12's
scripts from the floorplan on, in a scratch folder. Global routing on flow-11 ended with 20 tracks over at the
first route and 45 after the repairs, tightest at (66.1, 149.3) um, between the two metadata flanks.

Where and what
--------------

The congestion report after the repairs on flow-11 lists 38 edges, 37 of them horizontal, and 34 lie in one
window, x 60 to 68 um and y 138 to 151 um. The layer summary of the first route gives M6 11 of the 20 tracks.
An M6 map of that global route, drawn by the congestion picture's script over the strip instead of the column,
shows a hot band between the two north banks (0 and 2), from y 133 to 162 um, across the whole strip, with its
peak in that window. The band between the south banks is cooler.

Each net on a congested edge was traced back through buffers to the register or port that drives it:

==========================================  =====================  =====================  ===============
driver                                      flow-11, first route   flow-11, repaired      flow-12, first
==========================================  =====================  =====================  ===============
metadata write buffer (``buffer_entry``,    125                    257                    48
``buffer_index``)
bank read data registers (``read_data``)    17                     18                     18
tracker registers (key copies among them)   12 (2)                 3                      2
fabric ports and registers                  26                     17                     16
link side                                   15                     15                     14
other logic                                 79                     110                    29
all, net on edge                            274                    420                    127
==========================================  =====================  =====================  ===============

The tracker's search keys are not the cause: two key-copy nets cross the window. Nor is the SRAM grid over the
flanks, since the edges lie in the strip and not over the macros. What crosses it is the metadata cache's
crossbar. The write buffer's eight entries (488 registers) feed a drain multiplexer at each of the four banks,
two on each flank, and the compare and merge of both lookups, and each bank's read data goes to both merges. On
flow-11 the write buffer's registers sit at y 150 to 185 um, above the north banks, and their loads spread over
x 30 to 75 um and y 120 to 170 um. Repair builds buffer trees on these nets: of the 2,799 cells in x 55 to 75 um,
y 135 to 160 um, 817 are repair buffers and 273 hold buffers. The two north banks stand at the same height, so
their write-data pins (y 144 to 162 um) and read-data pins (y 125 to 143 um) face each other across the strip,
and the crossbar's wires run east to west in one band of rows. The column of edges at x = 61 um follows a core M5
strap pair (61.25 and 61.64 um), whose via stacks down to the rails take M4 tracks.

Attempt
-------

ovf-4 staggers the flanks: the west flank stands 6 um lower and the east flank 6 um higher than before, so the
north banks' pin bands overlap by 30 um of height instead of 42. Pins, the column, the grid script and everything
after the floorplan are as in flow-12. The floorplan check's rule (each bank's pins face the tracker) still holds.

=================================  ==================  ==================  ==================
figure                             flow-11             flow-12             ovf-4
=================================  ==================  ==================  ==================
overflow, first route / repaired   20 / 45             14 / 57             27 / 18
first route on M6                  11                  10                  15
tightest spot                      110% at (66, 149)   111% at (65, 149)   106% at (72, 151)
die above 100%                     0.3%                0.3%                0.1%
setup core / link / ring (ps)      +29.5/+39.7/+222.3  +27.2/+61.3/+283.5  +21.7/+41.2/+264.7
hold func / shift at FF (ps)       +9.7 / +10.2        +9.9 / +10.5        +10.2 / +10.2
router violations                  0                   0                   0
cells after routing                125,108             124,663             124,976
=================================  ==================  ==================  ==================

ovf-4's slack is from its routed stage (5_route); it did not go on to the final stage. Staggering broke up the
band. Of the first route's 27 edges, 10 are now in the buffer column's pin bands (x 127 to 154 um, y 55 to 111 um),
5 north of the column (110 to 125, 185 um), 3 at (60, 176) and 8 in the strip at y 151 to 153 um, which is the row
of an M8 strap pair (151.18 and 152.38 um), where the grid's stacks from M5 to M8 land on M6. After the repairs 13
of the 16 listed edges lie within 2 um of that row. The overflow after the repairs is the lowest since the outline
was frozen, but the first route has more than flow-12's, core setup is 5.5 ps less, and the bar, no overflow at the
first route, is missed. The stagger was not taken.

Not checked
-----------

ovf-4 is one placement. The first route's overflow has moved between 11 and 27 tracks over the five layouts of
this round (flow-12, flow-12a, flow-12c, ovf-4, and flow-11), so one draw cannot tell a stagger that helps from
one that does not. Sign-off's IR, timing and DRC checks were not run on it. Moving the write buffer's registers
between the four banks' pin bands, or a crossbar that the RTL builds per flank, was not tried: the first needs a
placement region, and the RTL is frozen.
