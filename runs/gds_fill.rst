=================================
Activ and GatPoly fill, 5 nm grid
=================================

These runs rebuild the GDS stage on release 1.4's routed DEF (run 74's
``eco.def``), after the kit's extra DRC rules broke GFil.j 20,370 times on
its GDS (run 78). The layout itself did not change.

Cause
=====

``flow/gds.py`` laid the GatPoly fill bars (5.0 x 3.0 um at 5.8 by 3.8 um)
on their own grid over the Activ fill squares (5.0 um at 6.0 um), so most
bars ended on a square or just past its edge. GFil.j asks that where a bar
crosses a square's edge it reaches at least 0.18 um beyond it. The two
patterns cannot simply be aligned. A bar across a 5.0 um square with
0.18 um end caps is 5.36 um long, which leaves 0.64 um to the next bar on a
6.0 um pitch, and GFil.c asks for 0.8 um. Bars only in the 1.0 um lanes
between the squares would give about 12% GatPoly with the cells, under
GFil.g's global minimum of 15%. So the squares had to shrink or their pitch
open along the bar.

The cells alone give 30.49% Activ and 9.49% GatPoly of the die (our count
on release 1.4's GDS with the fill left out), so the fill must add 4.5
points of Activ and 5.5 of GatPoly.

Fill geometry
=============

Each fill tile now holds one Activ square with one GatPoly bar across it.
The bar reaches 0.2 um past the square at both ends and stays 0.2 um inside
its sides. For a square of side s the tile is s + 1.0 um across the bar (the
kit's Activ fill space is 1.0 um, and the extra deck's AFil.b asks 0.42) and
s + 1.2 um along it (two end caps of 0.2 and GFil.c's 0.8 um). Bars that
stand alone, where no square fits, keep 0.4 um to their tile's edge, so
bars of neighbouring tiles stay 0.8 um apart and a lone bar stays 0.9 um
from any square. Every shape keeps at least 0.4 um to its tile's edge, so
the tiles may come within 0.7 um of the cells' outlines and still keep
AFil.c's and GFil.d's 1.1 um. Activ fill also stays 11.2 um from the bond
pads, where only lone bars go.

.. list-table::
   :header-rows: 1

   * - Tile
     - Activ
     - GatPoly
     - Pitch (um)
     - Activ, GatPoly of the tile
     - Tiles
   * - ``cbfb_fill``
     - 4.6 x 4.6
     - 4.2 x 5.0
     - 5.6 x 5.8
     - 65.1%, 64.7%
     - 14,324
   * - ``cbfb_fill_medium``
     - 3.0 x 3.0
     - 2.6 x 3.4
     - 4.0 x 4.2
     - 53.6%, 52.6%
     - 2,647
   * - ``cbfb_fill_small``
     - 2.0 x 2.0
     - 1.6 x 2.4
     - 3.0 x 3.2
     - 41.7%, 40.0%
     - 6,330
   * - ``cbfb_gatpoly_fill``, ``_across``
     - none
     - 4.0 x 5.0, both ways
     - 4.8 x 5.8
     - 0, 71.8%
     - 1,053 and 152
   * - ``cbfb_gatpoly_fill_medium``
     - none
     - 2.0 x 2.0
     - 2.8 x 2.8
     - 0, 51.0%
     - 6,259
   * - ``cbfb_gatpoly_fill_small``, ``_upright``
     - none
     - 2.0 x 0.7, both ways
     - 2.8 x 1.5
     - 0, 33.3%
     - 7,587 and 3,615

The area open to fill grew from 0.795 to 0.840 mm2 with the 0.7 um margin.
We also found that each fill pass lost every polygon of the free area that
the pass before it had not touched, because KLayout's fill call returns
those apart from the parts that it cut. Each pass now takes both. The fill
covers 5.80% of the die with Activ (6.19% before) and 6.80% with GatPoly
(6.51%).

Density
=======

Global figures are from the kit's density deck on the whole GDS. The worst
windows are our own count over the deck's windows (800 um at a 400 um step,
and a last row and column at 1665 um), since the deck reports only windows
that break a rule. Metal and TopMetal figures did not change.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's rule (global; any 800 um window)
     - Before: global; windows
     - After: global; windows
   * - Activ
     - 35 to 55%; 25 to 65%
     - 36.69%; 29.22 to 41.99%
     - 36.29%; 28.61 to 41.42%
   * - GatPoly
     - at least 15%; none
     - 16.00%; 11.19 to 25.54%
     - 16.29%; 11.16 to 25.70%
   * - Metal1
     - 35 to 60%; 25 to 75%
     - 47.34%; 38.29 to 52.69%
     - unchanged
   * - Metal2
     - 35 to 60%; 25 to 75%
     - 43.16%; 34.48 to 47.53%
     - unchanged
   * - Metal3
     - 35 to 60%; 25 to 75%
     - 52.54%; 35.62 to 60.43%
     - unchanged
   * - Metal4
     - 35 to 60%; 25 to 75%
     - 57.50%; 41.82 to 67.31%
     - unchanged
   * - Metal5
     - 35 to 60%; 25 to 75%
     - 56.31%; 43.43 to 63.16%
     - unchanged
   * - TopMetal1, TopMetal2
     - 25 to 70%; none
     - 45.52%, 48.33%
     - unchanged

The lowest Activ window lies east of the middle (x from 1665 um, y from
1200 um), the lowest GatPoly window over the keep-out.

Off-grid Metal1 pins and Pad.d1R
================================

The 2,312 markers of metal1_pin_Offgrid come from Metal1 pin shapes inside
the kit's own cells, and no step of ours writes them. 2,048 are vertices of
the pins of ``RM_IHPSG13_1P_BLDRV`` (1 nm off, in the kit's GDS of
``RM_IHPSG13_1P_256x64_c2_bm_bist``, both instances), and 264 those of the
clamps ``sg13g2_Clamp_P15N15D`` and ``sg13g2_Clamp_N15N15D`` in the 22
``sg13g2_IOPadOut30mA`` pads. Every placement of these cells is on the grid.
The kit's Offgrid table on the kit's own GDS of each cell alone, outside the
repository, gives the same markers: 1,024 metal1_pin_Offgrid in
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 12 in ``sg13g2_IOPadOut30mA``, so
2 x 1,024 + 22 x 12 = 2,312. The pins stay, since the cells are the kit's
and LVS takes them as they are. Sign-off's DRC does not count them.

The 117 Pad.d1R markers are the drawn Activ of the kit's I/O cells and pad
fillers, 8.14 um (83 markers) and 10.97 um (34) from the bond pad openings.
The rule reads drawn Activ only, not fill, so the fill could not have caused
them, and only the bond pad placement can clear them.

Grid check
==========

``flow/gds_grid.py`` runs at the end of the GDS stage. It holds every
vertex, label and placement outside the kit's library cells to the 5 nm
grid: the top cell's wires, pins and labels, the via cells that the DEF
reader makes, our fill, the seal ring and the TopMetal fill. It stands in
for the kit's Offgrid rules, which sign-off's DRC leaves out. On the new
GDS::

  gds grid: every shape, label and placement outside the kit's cells is on the 5 nm grid (478 kit cells not looked into)

``make gds-grid-bad`` adds one Metal1 fill box 2 nm off the grid to its own
copy and must see the check stop (5.8 s)::

  gds grid: 4 off the grid on Metal1 fill (8/22)
  gds grid: 4 vertices, labels or placements off the 5 nm grid; first: Metal1 fill (8/22) in cell cbfb_chip at (1000.002, 1000.000) um

Checks
======

The kit's deck ran outside the repository on the new GDS and on release
1.4's, so that each marker could be compared.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads, time
     - Before
     - After
   * - GDS stage (``make -o build/cbfb_chip/eco.def build/cbfb_chip/eco.gds``)
     - 4, 1 min 20 s
     - n/a
     - passes, grid check 5 s
   * - Offgrid table, whole GDS
     - 2, 8 min 14 s
     - metal1_pin_Offgrid 2,312 (run 78)
     - metal1_pin_Offgrid 2,312, no other rule
   * - Density deck, whole GDS
     - 2, 7 min 53 s
     - no marker (sign-off's run)
     - no marker
   * - Main tables of Activ, GatPoly and metal fill, whole GDS
     - 2, 3 min 23 s
     - no marker (sign-off's run)
     - no marker
   * - Main and extra rules on the fill alone, whole die
     - 1, 24 s and 19 s
     - GFil.j 20,370
     - no marker
   * - Main and extra rules, five 250 to 350 um clips
     - 1 each, 70 to 483 s each
     - GFil.j 1,925 inside the clips
     - no fill marker inside a clip
   * - Sign-off's LVS (``--only lvs``, release 1.4's DEF and netlist)
     - 1, 18 min 49 s
     - 26 of 26 (run 74)
     - 26 of 26

The main tables judge fill against the cells on the whole die (AFil.c to
AFil.j, GFil.d, GFil.e, GFil.i and each metal's MFil.c and MFil.a2). The
fill-alone run holds only the Activ and GatPoly fill of the whole die, so it
judges every extra rule between fill shapes (GFil.a to GFil.c, GFil.j,
AFil.a, AFil.a1, AFil.b). On release 1.4's fill it gives exactly run 78's
20,370 GFil.j markers. The extra rules against TRANS and PWell:block
(GFil.f, AFil.i) cannot fire, since no cell of the design draws those
layers. The clips (a north bond pad, the core, an SRAM edge, the south-west
corner and the keep-out's north edge) judge fill against the cells. Clipping
cuts cells and tiles, so markers within 1.5 um of a clip's edge are set
apart. Inside the clips every rule gave the same markers before and after,
except GFil.j, which went from 720, 690, 340 and 175 in the core, SRAM,
corner and keep-out clips to none. What stays is the kit's own: Pad.fR and
Pad.kR at the bond pads, one Pad.d1R, 24 metal1_pin_Offgrid in the north
pads and five Seal.n in the corner clip, which run 78 on the whole die did
not show, so we take them for an effect of the clip.

What was not run
================

The extra rules did not run on the whole new GDS (over two hours on one
core). Of them, those between fill and cells rest on the five clips.
M2.c1 and Pad.kR lie inside the kit's cells and were not looked at.
