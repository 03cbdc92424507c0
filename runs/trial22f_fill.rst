Trial 22f: metal fill for the kit's density rules
=================================================

Run 22's GDS missed the kit's density deck on Metal1 to Metal5 (global
minimum 35%, and 25% in every 800 um window) and on Activ. The final stage
filled metal with the flow platform's rules: 2 x 5 um shapes across each
layer's routing direction, 1.2 um apart and 1.0 um from other metal. Such a
shape needs a free area of 4 x 7 um, which the rails of a cell row (3.34 um
apart) and neighbouring routes rarely leave, so ``density_fill`` placed only
3,864 Metal1 and 25,671 Metal2 shapes.

Fix
---

``flow/fill.json`` holds the block's own rules. Bars run along each
layer's routing direction, largest first, with shorter and narrower bars for
the gaps left over. Metal1 bars 2.3 um tall fit between the rails of a
filler run.

==========================  ==================================  ========================  ==========================  ===================
Value                       Metal1                              Metal2, Metal4            Metal3, Metal5              Kit rule met
==========================  ==================================  ========================  ==========================  ===================
Shapes, x by y (um)         5.0 x 2.3, 3.0 x 2.3, 5.0 x 1.2,    2.0 x 5.0, 1.0 x 5.0,     5.0 x 2.0, 5.0 x 1.0,       MFil.a1, MFil.a2
                            2.0 x 1.2, 1.2 x 1.0                2.0 x 2.0, 1.0 x 2.0      2.0 x 2.0, 2.0 x 1.0        (1.0 to 5.0 um)
Fill to fill (um)           0.5                                 0.5                       0.5                         MFil.b (0.42 um)
Fill to other metal (um)    0.5                                 0.5 (Metal2), 1.0         0.5 (Metal3), 1.0           MFil.c (0.42 um)
                                                                (Metal4)                  (Metal5)
==========================  ==================================  ========================  ==========================  ===================

Metal4 and Metal5 keep 1.0 um from wires, since they reach 35% with room to
spare and a wider gap adds less coupling to signal nets. TopMetal1 keeps the
platform's values. The rules name no TopMetal2, which belongs to the chip.

Result
------

The trial filled a copy of run 22's fifth-round database with the final
stage, streamed it as the flow does, and ran the kit's density deck
(``--density_only``):

==========  ==========  ======  ======  ======================
Layer       Limits (%)  Run 22  Trial   Fill shapes, trial
==========  ==========  ======  ======  ======================
Activ       35 to 55    33.29   33.29   none
Metal1      35 to 60    28.87   45.69   67,091 (run 22: 3,864)
Metal2      35 to 60    24.04   36.95   106,442 (25,671)
Metal3      35 to 60    27.80   37.82   80,804 (25,129)
Metal4      35 to 60    29.89   40.71   97,710 (37,737)
Metal5      35 to 60    30.46   43.72   129,146 (56,997)
TopMetal1   25 to 70    35.35   35.35   18,506 (18,506)
==========  ==========  ======  ======  ======================

No 800 um window fails on any metal, and the deck's last line is::

    Violated rules are : {'AFil.g', 'TM2.c'}

Sign-off's DRC, main and extra rules, passed on the trial's GDS (2,155 s),
and its LVS passed (472 s). The kit's fill tables (``metalnfiller``,
``topmetal1filler``, ``offgrid``) gave no marker on the fill. The flow's
timing after the final stage is unchanged (+0.009 ns of setup at slow), since
neither the flow's extraction nor sign-off's reads fill, so the coupling to
the denser fill is not modelled.

Activ stays 1.71% short of its minimum (53,483 um2). The standard-cell rows
leave no room for Activ fill under the kit's keep-outs (1.1 um from
GatPoly and Cont, 1.0 um either side of an NWell edge), so a fill of the
block's own would go in the ring outside the rows and the macro halos.
``scripts/activ_fill.py`` (KLayout, 5 minutes on one thread) derives the
kit's Activ:filler keep-outs from the streamed GDS and fills what is left
with bars from 5 x 2 um down to 1 x 1 um::

    activ-fill:    318 s  available area 149667 um2 in 5 polygons
    activ-fill:    318 s  Activ fill 61169 um2, 8753 shapes, 0 off the 5 nm grid

The density deck then gave Activ 35.25% with only ``TM2.c`` left, and on a
copy without the script's four unplaced pattern cells sign-off's DRC
(1,693 s) and LVS (499 s) passed. The script is not part of the flow: the
margin is 0.25%, the fill comes within 0.5 um of the die edge, and the
script leaves its pattern cells in the GDS. Decap cells in place of part of
the fillers (``sg13g2_decap_8`` is 50% Activ against 37% for
``sg13g2_fill_8``) would give more, but the flow keeps them out because they
break M1.b next to routed Metal1.

The fill rules are in the flow. The trial was not a whole sign-off and was
not built from a clean checkout, so ``make density-check`` still stands as
missed until a build passes it, and it will still miss on Activ.
