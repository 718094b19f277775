Trial G1: power grid probes on run 10's layout
===============================================

Run 10's whole sign-off run read 7.43% of static drop on VDD (52.0 mV)
and 4.76% on VSS (33.3 mV), both worst at the die-queue macro, against 3%
a rail. The probes below took run 10's final database, removed its signal
wires and its grid, built a new grid with pdngen, and ran the sign-off
command's own IR script of that run (its instance powers, layer
resistances and bump sources, unchanged) on the result with OpenROAD's
``analyze_power_grid``. Grid A, run 10's own grid rebuilt this way,
reproduced the sign-off figures exactly, so the probes compare like with
like. They are not sign-off figures.

Drop by place, grid A (worst mV in 20 um tiles, north at the top, die
280 by 234 um)::

    34  32  25  22  22  22  23  18  18  15  11  10  16  17
    ...
    42  38   .  26  24  18  16  15  14  13  15  17  19  27
    43  36  30  28  23  18  19  18  16  13  13  15  17  27
    42  36   .  26  25  22  23  25  23  19  21  27  31  27
    42  40  33  28  26  23  24  26  24  21  24  32  52  31

Two causes stand out. The west edge lies 50 um from the first VDD bump
column, and with one M8 strap a rail every 50 um its cells were fed
along M7 straps (0.74 ohm/um) over up to 25 um and along M8 over 50 um.
The die-queue macro (6.08 um wide, 4.7 mW at sign-off's power) met one
M5 strap of each rail, so its 6.7 mA crossed one 0.12 um M5 strap and
the M6 straps beyond it, 30 mV on top of the 20 mV around it.

=====  ===================================================  ==========  ==========
grid   change from run 10                                   VDD         VSS
=====  ===================================================  ==========  ==========
A      none (run 10)                                        7.43%       4.76%
B      M8: 2 um straps, one of each rail every 10 um        4.47%       3.51%
C      B, and M9 the same                                   3.94%       3.29%
D      C, and M5 straps every 2.16 um over every macro      2.34%       2.02%
E      D, and M5 and M6 every 1.08 um over the die-queue    1.99%       fails
       macro
F      D, with M5 every 1.08 um over the die-queue macro    2.06%       1.81%
G      E, and M7 every 2.16 um over the die-queue macro     1.98%       1.40%
=====  ===================================================  ==========  ==========

pdngen refuses M8 straps wider than 2 um (PDN-0107). A pitch of 10 um is
the finest that keeps a VDD strap under every VDD bump column and row and
a VSS strap under every VSS one (50 um divided by an odd number). In E
the macro's own M6 straps replaced the block's over it, and no VSS strap
of M7 crossed the macro, so its VSS pins were left unconnected
(PSM-0069); G adds M7 straps of its own. In G the worst VDD point is a
group of clock buffers 33 um from the west edge (13.9 mV), and the
die-queue macro no longer leads.

Grid G is the flow's grid from the next run on. Its figures here use run
10's placement and power, and the next whole sign-off run gives the
figure that counts.
