Trial 23a: Activ fill in the flow
=================================

Trial 22f brought Metal1 to Metal5 over the kit's 35% density minimum, and
left Activ at 33.29% (``make density-check`` on run 22's block). The
standard-cell rows leave no room for Activ fill under the kit's keep-outs
(1.1 um from GatPoly and Cont, 1.0 um either side of an NWell edge), so the
fill goes in the ring between the rows and the die edge and in the macro
halos. Trial 22f's script reached 35.25% on the same block, but it was not
fit for the flow: it left its pattern cells in the GDS, filled to 0.5 um
from the die edge, and kept 0.25% of margin.

Change
------

``scripts/activ_fill.py`` is now a step of the flow, between the stream-out
of the final database (``final_streamed.gds``) and ``final.gds``, and is
listed among the final stage's inputs. It:

- derives the kit's Activ:filler keep-outs from the streamed layout (AFil.c1,
  AFil.c, AFil.d, AFil.e, AFil.i and Activ:nofill), with 2 um kept from
  each macro's outline and 1.5 um from the die edge, the largest of those
  keep-outs, so that whatever a chip draws beyond the edge keeps its
  distance;
- fills what is left with squares of 5 x 5 um first (AFil.a allows 5 um),
  then bars of 5 x 2, 5 x 1 um and smaller in both orientations, 1.0 um
  apart (AFil.b in the kit's rule table);
- draws the shapes flat in the top cell, deletes its pattern cells, and
  fails when a pattern cell is left, when no shape was placed, or when a
  shape lies off the 5 nm grid, in the die margin, closer than 1.0 um to
  another or wider than 5 um.

``make activ-fill-test`` (part of ``make ci``) runs the script on small
layouts: one it must fill while keeping the kit's distances, and three bad
inputs it must reject (a fill shape off the grid, a block with no room to
fill, a stray pattern cell).

Result
------

The script ran on the streamed GDS of trial 22f (run 22's block with the
block's own metal fill) in 4 min 36 s (four threads set, one used for most of it)::

    activ-fill:    274 s  available area 138921 um2 in 5 polygons
    activ-fill:    274 s  5.0 x 5.0 um: 2300 shapes
    activ-fill:    274 s  5.0 x 2.0 um: 962 shapes
    activ-fill:    274 s  2.0 x 5.0 um: 134 shapes
    activ-fill:    274 s  5.0 x 1.0 um: 314 shapes
    activ-fill:    274 s  1.0 x 5.0 um: 1 shapes
    activ-fill:    275 s  Activ fill 70035 um2 in 3711 shapes, 2.24% of the die 2091.84 x 1493.10 um

``scripts/density_check.py`` on the filled GDS (the kit's density deck,
9 min)::

    density-check: Activ 35.53% [Min = 35.00%,  Max = 55.00%]
    density-check: GatPoly 22.48% [Min = 15.00%]
    density-check: Metal1 45.69% [Min = 35.00%,  Max = 60.00%]
    ...
    density-check: TopMetal2 0.00% [Min = 25.00%,  Max = 70.00%]
    density-check: TM2.c 1 markers, the chip's rule
    density-check: PASS, 8 rules, none missed outside the chip's TopMetal2 rules

Sign-off's LVS (527 s) and DRC, main and extra rules (1,905 s), passed on the
filled GDS. Both ran beside another build, so their times are long.

Activ keeps 0.53% of margin over the minimum. The 1.5 um die margin cost
10,746 um2 of room against trial 22f's script, and the 5 x 5 um squares
gave more than that back. The trial was not a whole sign-off and not a
clean-checkout build; the release build that follows it runs the step from
a clean checkout.
