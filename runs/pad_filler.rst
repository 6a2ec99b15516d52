===================================
Narrowest filler beside supply pads
===================================

The pad ring places every I/O supply pad in a slot of its own with an empty
80 um slot on each side, because the kit's supply pads break contact and
TopVia2 spacing where they abut some neighbours. To shrink the die we need
the narrowest filler that keeps the ring clean, so we built a small test
layout of pad pairs and ran the kit's DRC deck on it.

Test layout
===========

``make pad-filler-test`` runs ``flow/pad_filler_test.py``. It reads the
kit's pad cells from the platform's ``sg13g2_io.gds`` and
``bondpad_70x70.gds`` and writes ``build/pad_filler_test/pad_filler_test.gds``
(39 MB). Every ordered pair of the six pads that the chip uses (``In``,
``Out30mA``, ``Vdd``, ``Vss``, ``IOVdd``, ``IOVss``) is placed abutting
and again with ``sg13g2_Filler200``, ``400``, ``1000``, ``2000`` and
``4000`` (1, 2, 5, 10 and 20 um) between them. Each pad has its bond pad
below it, 5 um in from its sides, as ``place_bondpad`` puts it in the ring.
The corner is tested against each pad in both mirror images, with the same
widths. Every case stands in a tile of 500 um by 400 um, so no two cases
interact.

The pairs are placed in R0 only. Both orders of every pair are present, and
a rotated or mirrored row (N, FS, W and FW in the ring) is a rigid transform
of one of them, which the deck checks alike. In the table, "A | B" means
that the right edge of A (x = 80 um in its own cell) touches the left edge of
B.

The deck runs with its main and recommended rules, as sign-off runs it with
``[decks] extra_rules = false``, through ``run_drc.py --mp=4
--density_thr=1 --no_density --disable_extra_rules``. Every pad and the corner
are also placed alone, and their own markers are taken off each pair by
position, so the table shows only what the joint adds. The deck took 421 s
in one run and 510 s in a second one through make, with 4 processes of one
thread each (8.5 minutes for the whole target). With
``PAD_FILLER_FLAGS=--extra-rules`` the deck's extra rules run too (592 s).
Both runs of the main deck gave the same table.

Results
=======

Only seven pairs break a rule, and only when they abut. A 1 um filler clears
all of them, and so does every wider one.

.. list-table:: Markers at the joint, main deck
   :header-rows: 1

   * - Pair
     - 0 um (abutting)
     - 1, 2, 5, 10 and 20 um
     - Narrowest clean filler
   * - Vdd | Vdd
     - Cnt.b 83, TV2.b 46
     - clean
     - 1 um
   * - Vdd | IOVdd
     - TV2.b 22
     - clean
     - 1 um
   * - IOVdd | Vdd
     - Cnt.b 83, TV2.b 22
     - clean
     - 1 um
   * - IOVdd | IOVdd
     - Cnt.b 111, TV2.b 22
     - clean
     - 1 um
   * - IOVdd | In
     - Cnt.b 41
     - clean
     - 1 um
   * - IOVdd | Vss
     - Cnt.b 41
     - clean
     - 1 um
   * - IOVdd | IOVss
     - Cnt.b 41
     - clean
     - 1 um
   * - every other pad pair (29) and the corner against every pad (12)
     - clean
     - clean
     - 0 um

The rules are Cnt.b (Cont space at least 0.18 um) and TV2.b (TopVia2 space
at least 1.06 um). Markers from the report, in the coordinates of their
case::

  Cnt.b  IOVdd | In     0.175 um  (79.915, 94.99 .. 95.15) to (80.09, 95.01 .. 95.17)
  Cnt.b  IOVdd | Vdd    0.170 um  (79.915, 92.95 .. 93.11) to (80.085, 92.95 .. 93.11)
  TV2.b  Vdd | Vdd      1.000 um  (79.5, 50.8 .. 51.7) to (80.5, 50.8 .. 51.7)

Most pads keep the contacts of their guard rings 0.09 um (or 0.19 um) in
from the cell edge, so two abutting pads have them exactly 0.18 um apart.
The exception is a row of 83 contacts at 0.085 um, on the left edge of
``Vdd`` and on the right edge of ``IOVdd``. Against a row of the neighbour at
the same height, 0.09 or 0.085 um in, this gives 0.175 or 0.170 um. The edge
contacts of the output pad lie at other heights, and ``In``, ``Vss`` and
``IOVss`` keep 0.19 um on their right edges, so they do not meet it. The
TopVia2 arrays of ``Vdd`` and ``IOVdd`` reach to 0.5 um of both cell edges,
where the other pads keep 2.55 um, so two of them abutting are 1.0 um
apart. ``Filler200`` has its contacts 0.42 um in from its edges and no
TopVia2, so 1 um between the pads is enough for both rules.

Note that ``In``, ``Vss`` and ``IOVss`` may abut the left edge of
``IOVdd`` but not its right edge, and an output pad may abut it on either
side. Apart from the right edge of ``IOVdd``, ``Vss`` and ``IOVss`` are clean
against every pad.

The pairs that abut in the present ring (``Vss`` with ``Vdd`` on three
edges, ``Vdd`` with ``In`` and ``Out30mA``, ``Vss`` with ``In``, the signal
pads with each other and ``IOVss`` with the corner) are all clean in both
orders. This agrees with sign-off's DRC reports of the chip (pass1 of run 4
and a later trial of the decks), which hold no Cnt.b or TV2.b marker, only
the recommended Pad.fR exit-length markers of the bond-pad wiring.

The chosen filler is ``sg13g2_Filler200`` (1 um). It goes on both sides of
every ``IOVdd`` pad and between two ``Vdd`` pads, in place of an 80 um
slot.

.. list-table:: Filler beside a supply pad
   :header-rows: 1

   * - 
     - Before
     - After
   * - Filler on each side of an I/O supply pad
     - 80 um slot
     - 1 um, ``sg13g2_Filler200``, needed beside ``IOVdd`` only
   * - One I/O supply pair with its fillers
     - 320 um (four slots)
     - 162 um

Extra rules
===========

With the extra rules no further required rule fails at any width, and
Cnt.b1 (Cont arrays of more than four rows and columns) is not seen. Only
recommended rules add markers. Pad.d1R (pad opening at least 11.2 um from
Activ) is already broken by a lone pad with its bond pad, whose opening is
7.1 um in from the pad's sides. The Activ of the neighbour or of the filler
at that side only extends the same marker, so it shows at every width.
Pad.kR (TopVia2 under the pad opening) is reported inside the bond pad's own
subcell (144 vias), so every bond pad carries it, whatever its neighbours.

What was not checked
====================

- The chip's ring with 1 um fillers is not part of this test. It is laid
  out from run 12 on and judged there by sign-off's DRC.
- Density and antenna rules, and LVS of the fillers' rails.
- The flow's metal fill over the pads, the seal ring and the router's wires
  to the bond pads, none of which are in the test layout.
- Pads that the chip does not use (the other output, tristate, bidirectional
  and analog pads).
- The 24 ``metal1_pin_Offgrid`` markers of the two lone ``Out30mA`` cells,
  which are the cell's own and which sign-off's report of the chip does not
  show. We did not look into why.
