..
   ============================================================================
   density.rst
   Layer density of the released and ECO layouts
   ============================================================================

==============================================
Layer Density of the Released and ECO Layouts
==============================================

The block carries no metal, active or poly fill. The final stage of both
levels places only the filler cells ``sg13g2_fill_1`` to ``sg13g2_fill_8``,
and the chip's fill is expected to bring every layer into the kit's density
range. This record gives the density of every layer of four GDS files, as
the kit's KLayout density deck measures it: the released partition layout
r21 and top layout r26, and the same two levels after the functional ECO.

1 Runs
======

``make density`` runs the kit's DRC runner with ``--density_only`` at four
threads on ``$(OUT)/<level>/6_final.gds`` and writes the deck's log, its
results database and a table per level into ``$(OUT)/density/<level>/``.
The runner exits 1 on violations and on errors alike, so the table is
written only from a deck that completed, with every rule started, a figure
for every layer and the runner's list of violated rules equal to the
results database. The two runs below used the files of commit 361b641,
which holds the ECO views of commit ac72f42 and the density target, one
run after the other::

   make THREADS=4 -o build/bond_port/6_final.gds -o build/bond_engine/6_final.gds density
   make ECO=1 THREADS=4 -o build/eco/bond_port/6_final.gds -o build/eco/bond_engine/6_final.gds density

The released GDS files are older than the stream-out script of this
checkout, so make would otherwise write them again from their DEFs. The
``-o`` options keep every GDS exactly as it was built. The wall times are
listed below. The machine ran other jobs at a load of 9 to 13 on 15 cores
throughout, and each run of the top peaked at 2.1 GB.

===========  =============  ==========  =============
Level        Layout         Wall time   Rules failed
===========  =============  ==========  =============
bond_port    r21            151 s       12
bond_engine  r26            1,250 s     13
bond_port    ECO            112 s       12
bond_engine  ECO            1,311 s     13
===========  =============  ==========  =============

A run on the partition takes 2 to 3 minutes and a run on the top about
21 minutes, so both levels take about 24 minutes. The top spends 18 of its
21 minutes on the 800 um window rules of Metal1 to Metal5, whose failing
windows the deck measures again one by one to report them.

2 Densities
===========

The density of a layer is its merged area over the layout extent, which
equals the die (the GDS has no prBoundary shape on 189/0 and no seal ring).
The global limits are those that the deck prints beside each figure. The
window rules hold every 800 x 800 um window at 25 to 65% for Activ (AFil.g2,
AFil.g3) and 25 to 75% for Metal1 to Metal5 (MnFil.h, MnFil.k). The slit
rule Slt.i passed on every metal in all four runs and is left out of the
tables. The figures of partition layout r21 are listed below, over
1,160,301.54 um2.

=========  ===========  =======  =======  ======  ======  =====================
Layer      Density (%)  Min (%)  Max (%)  Global  Window  Failed windows (%)
=========  ===========  =======  =======  ======  ======  =====================
Activ      34.59        35.00    55.00    FAIL    pass
GatPoly    23.61        15.00             pass
Metal1     26.90        35.00    60.00    FAIL    pass
Metal2     12.43        35.00    60.00    FAIL    FAIL    3, 15.63 to 15.98
Metal3     14.83        35.00    60.00    FAIL    FAIL    3, 18.36 to 19.04
Metal4     11.91        35.00    60.00    FAIL    FAIL    3, 15.54 to 16.26
Metal5     6.76         35.00    60.00    FAIL    FAIL    3, 8.63 to 9.06
TopMetal1  5.74         25.00    70.00    FAIL
TopMetal2  0.00         25.00    70.00    FAIL
LBE        0.00                  20.00    pass
=========  ===========  =======  =======  ======  ======  =====================

The figures of top layout r26 are listed below, over 8,884,071.71 um2.

=========  ===========  =======  =======  ======  ======  =====================
Layer      Density (%)  Min (%)  Max (%)  Global  Window  Failed windows (%)
=========  ===========  =======  =======  ======  ======  =====================
Activ      32.98        35.00    55.00    FAIL    pass
GatPoly    22.13        15.00             pass
Metal1     26.38        35.00    60.00    FAIL    FAIL    6, 23.74 to 24.89
Metal2     12.67        35.00    60.00    FAIL    FAIL    44, 9.98 to 17.28
Metal3     16.68        35.00    60.00    FAIL    FAIL    41, 12.52 to 24.27
Metal4     13.38        35.00    60.00    FAIL    FAIL    44, 9.52 to 22.63
Metal5     11.27        35.00    60.00    FAIL    FAIL    42, 5.93 to 22.91
TopMetal1  9.17         25.00    70.00    FAIL
TopMetal2  11.13        25.00    70.00    FAIL
LBE        0.00                  20.00    pass
=========  ===========  =======  =======  ======  ======  =====================

The figures of the partition's ECO layout are listed below, over the same
area as layout r21.

=========  ===========  =======  =======  ======  ======  =====================
Layer      Density (%)  Min (%)  Max (%)  Global  Window  Failed windows (%)
=========  ===========  =======  =======  ======  ======  =====================
Activ      34.59        35.00    55.00    FAIL    pass
GatPoly    23.61        15.00             pass
Metal1     26.90        35.00    60.00    FAIL    pass
Metal2     12.43        35.00    60.00    FAIL    FAIL    3, 15.63 to 15.99
Metal3     14.83        35.00    60.00    FAIL    FAIL    3, 18.36 to 19.04
Metal4     11.91        35.00    60.00    FAIL    FAIL    3, 15.55 to 16.26
Metal5     6.76         35.00    60.00    FAIL    FAIL    3, 8.63 to 9.06
TopMetal1  5.74         25.00    70.00    FAIL
TopMetal2  0.00         25.00    70.00    FAIL
LBE        0.00                  20.00    pass
=========  ===========  =======  =======  ======  ======  =====================

The figures of the top's ECO layout are listed below, over the same area
as layout r26.

=========  ===========  =======  =======  ======  ======  =====================
Layer      Density (%)  Min (%)  Max (%)  Global  Window  Failed windows (%)
=========  ===========  =======  =======  ======  ======  =====================
Activ      32.98        35.00    55.00    FAIL    pass
GatPoly    22.13        15.00             pass
Metal1     26.39        35.00    60.00    FAIL    FAIL    6, 23.74 to 24.89
Metal2     12.67        35.00    60.00    FAIL    FAIL    44, 9.98 to 17.29
Metal3     16.68        35.00    60.00    FAIL    FAIL    41, 12.52 to 24.27
Metal4     13.38        35.00    60.00    FAIL    FAIL    44, 9.52 to 22.63
Metal5     11.27        35.00    60.00    FAIL    FAIL    42, 5.93 to 22.91
TopMetal1  9.17         25.00    70.00    FAIL
TopMetal2  11.13        25.00    70.00    FAIL
LBE        0.00                  20.00    pass
=========  ===========  =======  =======  ======  ======  =====================

The deck's verdict on the top's ECO layout reads::

   Violated rules are : {'M3.j', 'M5.j', 'AFil.g', 'M2.j', 'M1Fil.h', 'M3Fil.h', 'M4Fil.h',
                         'TM2.c', 'M2Fil.h', 'M4.j', 'M1.j', 'M5Fil.h', 'TM1.c'}

3 Cause and Effect
==================

Every failure is a minimum. No layer comes near a maximum, so fill can be
added on every layer without reaching one. Metal2 to Metal5 hold 6.8 to
16.7% at both levels, and TopMetal1 and TopMetal2 hold 5.7 to 11.1%.
TopMetal2 is empty in the partition, because the top draws its straps
over it. Activ misses its minimum by 0.41 points in the partition and by
2.02 points in the top. GatPoly passes. The top's window positions step
by 400 um over the die, 44 in all, and Metal2 and Metal4 fail in every
one of them, so fill is needed over the whole block and not only in its
channels.

The ECO changes no figure by more than 0.01 points. Its 12 new cells per
level replace filler cells, and only the touched nets were routed again.
The partition's Metal5 and both levels' TopMetal1 and TopMetal2 have the
same area to the hundredth of a square micrometre before and after it.

4 Bad Input
===========

``make density-case`` copies the partition's run and takes the TopMetal2
lines out of the deck's log (tests/cases, the sed case
``density_layer_dropped``). The report must then fail. At commit 361b641
it failed as required::

   bond_port density: no area or density for TopMetal2

5 Not Checked
=============

The deck reports no window of the partition at its lower left corner. For
a level that is less than two windows wide the deck's base grid holds a
single window, and only the windows that it adds along the top and right
edges were reported, three of the four window positions. A separate
KLayout measurement of the window (0, 0) to (800, 800) um of layout r21
gave 15.23% Metal2 and 8.32% Metal5, below the 25% minimum, so the
partition fails in all four positions. The top, with ten windows along
its width, was reported in full. A level less than two windows wide must
therefore not be judged on the deck's window markers alone.

Only the density deck ran. The main rule deck, antenna rules and the
kit's fill generator were not run, and no fill was tried on either level,
so no timing or extraction figure includes fill. The figures describe the
block alone, and the chip's density depends on its other content as well.
The windows were not moved off the deck's 400 um grid, so a window between
two grid positions can be lower than the lowest reported. The run times
were measured under the load given in section 1. Neither ``make density``
nor ``make density-case`` is part of ``make checks`` or of the sign-off.
