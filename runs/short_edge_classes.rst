Own rules for every spacing class (sign-off of ps17, te18 and top28 again)
==========================================================================

The design rule manual spaces two edges on LIG, LISD and M1 to M3 by the lengths of both:

=====  ===================================================  ======
class  edges                                                limit
=====  ===================================================  ======
S.1    both over 36 nm                                      18 nm
S.2    one 36 nm or less, the other longer                  25 nm
S.3    both 24 to 36 nm (LISD S.3-4: both 36 nm or less)    27 nm
S.4    both under 24 nm                                     31 nm
S.5    one 24 to 36 nm, the other under 24 nm               31 nm
=====  ===================================================  ======

The kit's deck writes each class as a space check, ``space(limit).polygons``, followed by
``not_interacting`` with the edges of another class. A marker between two wire ends touches the
wires' sides at its corners, and a marker between two sides touches their ends where these line up,
so either marker is dropped. The first version of our own rules measured only S.2 and S.5 on M2 and
M3 and S.2 on M8 and M9, so sign-off would have passed a layout that broke S.1, S.3 or S.4, and the
documents named those two classes as the only ones that the deck drops.

The rules now sort each layer's edges into the length classes first and measure between them
(``long.space``, ``short.separation(long)`` and so on, with the projection metric). They measure
every class that sign-off judges: S.1 to S.5 on M2 and M3, S.1 and S.3 on M1, S.1 to S.3 on LIG,
S.1, S.2 and S.3-4 on LISD, and S.2 on M8 and M9. LIG S.4-5 and M1 S.2, S.4 and S.5 are left out,
since stock blocks break them and sign-off does not judge them.


Test layout
-----------

``tests/cases/drc/make_case.py`` draws, on each measured layer and for each measured class, one pair
1 nm under the limit and one at it, facing across x, in the design's GDS unit of 0.25 nm: two
200 nm boxes side by side, 18 and 40 nm wide (S.1), the end of an 18 nm wire against the side of a
40 by 300 nm box (S.2), and 300 nm wires end to end, 30 and 30 or 24 and 36 nm wide (S.3), 30 and 30
or 18 and 18 (LISD S.3-4), 18 and 18 (S.4), 30 and 18 (S.5). M8 and M9 keep a 40 nm wire end against
a wide box. There are 30 pairs under their limits.

==================  ==================================  =====================================
deck                pairs under the limit reported      pairs at the limit reported
==================  ==================================  =====================================
kit's deck          5: the 40 nm S.1 pair on LIG,       none in these classes (other rules
                    LISD, M1, M2 and M3                 mark the test shapes themselves, such
                                                        as LISD's width and M8 S.3)
first own rules     6: S.2 and S.5 on M2 and M3, S.2    none
                    on M8 and M9
own rules now       30 of 30, each once                 none
==================  ==================================  =====================================

``make test`` now fails on the first rules (24 markers missing) and passes on the current ones.


Whole dies
----------

We ran the rules with all five classes on LIG, LISD and M1 to M3 (LISD as S.3 and S.4, which
together hold S.3-4) over the GDS of ps17, te18 and top28, four threads each. Every class that
sign-off judges has no marker on any level. Only the classes left out have markers:

=================  ===============  ===============  ===============
level (run)        M1 S.2           M1 S.4           M1 S.5
=================  ===============  ===============  ===============
port scheduler     5,937            1,909            1,248
(ps17)
tag engine (te18)  6,897            3,603            1,654
top (top28)        15,248           7,170            3,696
=================  ===============  ===============  ===============

The runs took 112 s, 157 s and 361 s (2.9 GB at the top). No layout change was needed, so no
stage of the flow ran again.


Sign-off
--------

Every level's sign-off ran again on the same GDS, with the new rules in ``decks.own`` (partitions
side by side, then the top after them, since its levels check reads their runs):

=================  =====================  ==============  ==========  ==========  ===============
level (run)        verdict                own rules       setup SS    hold FF     own rules' time
=================  =====================  ==============  ==========  ==========  ===============
port scheduler     SIGNOFF PASS, 28       20 rules ran,   +32.9 ps    +8.1 ps     176 s
(ps17)             checks                 0 markers
tag engine (te18)  SIGNOFF PASS, 28       20 rules ran,   +29.9 ps    +10.7 ps    239 s
                   checks                 0 markers
top (top28)        SIGNOFF PASS, 29       20 rules ran,   +8.8 ps     +9.4 ps     458 s
                   checks                 0 markers
=================  =====================  ==============  ==========  ==========  ===============

Each run was made with ``--record``, and ``runs/signoff.csv`` came out unchanged. A first top run,
started beside the partitions' runs, failed only its levels check, since the partitions' reports
were not written yet.


Not run
-------

- The kit's whole deck on a whole die, as before.
- The classes left out were counted above, not judged.
